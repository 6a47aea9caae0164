# What-if extraction of a routed level with other RC rules (WHATIF_RULES): writes the
# parasitics to WHATIF_SPEF and, for a level timed alone, the worst setup and hold slack
# at each repair corner to WHATIF_REPORT. FLOW_DESIGN names the level and WHATIF_STAGE its
# database.

source [file join [file dirname [info script]] ../flow/lib/common.tcl]
set stage $::env(WHATIF_STAGE)
set rules $::env(WHATIF_RULES)
if {![file readable $rules]} { error "what-if: rules $rules are missing" }
set corners $repair_corners
set ::clock_tree_built 1
read_libraries
read_db $design_dir/$stage/$stage.odb
read_constraints

extract_parasitics -ext_model_file $rules -for_timing
write_spef $::env(WHATIF_SPEF)

set out [open $::env(WHATIF_REPORT) w]
puts $out "what-if timing of $design at stage $stage with $rules"
foreach corner $corners {
  puts $out "setup at $corner"
  with_output_to_variable text { report_check_types -max_delay -corner $corner -digits 1 }
  puts $out [string trim [join [lsearch -all -inline -not [split $text \n] {\[INFO*}] \n]]
  puts $out "hold at $corner"
  with_output_to_variable text { report_check_types -min_delay -corner $corner -digits 1 }
  puts $out [string trim [join [lsearch -all -inline -not [split $text \n] {\[INFO*}] \n]]
}
close $out
