# Flat timing of the routed top with all eight partitions, from the levels' final netlists
# and extracted parasitics, one mode and corner a session: FLAT_BUILD (build folder),
# FLAT_MODE and FLAT_SDC, FLAT_CORNER (SS, TT or FF) and FLAT_REPORT.

source [file join [file dirname [info script]] ../flow/lib/kit.tcl]
set build $::env(FLAT_BUILD)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set report $::env(FLAT_REPORT)
set parts {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$build/wcb_top/eco/eco.v"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$build/wcb_top/eco/eco.spef"}]
set part_netlist [expr {[info exists ::env(FLAT_PART_NETLIST)] ? $::env(FLAT_PART_NETLIST) : "$build/wcb_partition/final/final.v"}]
set part_spef [expr {[info exists ::env(FLAT_PART_SPEF)] ? $::env(FLAT_PART_SPEF) : "$build/wcb_partition/final/final.spef"}]
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
  if {![file readable $file]} { error "flat timing: $file is missing" }
}

# libraries of the corner, the SRAMs last
foreach file [kit_cell_liberty $corner] { read_liberty $file }
foreach master {fakeram_256x64 fakeram7_256x32} { read_liberty [kit_macro_liberty $master $corner] }

read_verilog $part_netlist
read_verilog $top_netlist
link_design wcb_top

# parasitics: the top's own nets, then each copy's from the partition's one extraction
read_spef $top_spef
foreach part $parts { read_spef -path $part $part_spef }

# The SDC is read behind the tree, so that the port budgets count from the clocks' mean
# arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}

set out [open $report w]
puts $out "flat timing of wcb_top, mode $mode, corner $corner"
puts $out "netlists $top_netlist $part_netlist"
puts $out "parasitics $top_spef, $part_spef on [llength $parts] copies"
puts $out "sdc $sdc"
puts $out [string trim $annotation]
puts $out "setup [string trim $setup]"
puts $out "setup [string trim $setup_tns]"
puts $out "hold [string trim $hold]"
puts $out "hold [string trim $hold_tns]"
puts $out "\n$paths"
close $out
