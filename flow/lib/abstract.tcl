# Abstract and timing view of a hardened block, one corner a session

source [file join [file dirname [info script]] common.tcl]
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "place"}]
set dir [stage_dir abstract]
set corner [lindex $corners 0]

# The views are timed from a copy of the SDC without its driving cells, because the
# timing model would add the clock port's driver to every arc and so read hold at the top
# too kindly. The copy takes every SDC beside the first, which it may source.
set sdc_dir $dir/sdc_$corner
file mkdir $sdc_dir
foreach file [glob [file dirname [lindex $sdc_files 0]]/*.sdc] {
  set in [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell\s}]
  close $in
  set out [open $sdc_dir/[file tail $file] w]
  puts $out [join $lines \n]
  close $out
}
set sdc_files [lmap file $sdc_files { file join $sdc_dir [file tail $file] }]

# The ECO stage comes after the clock tree, as the final stage does, so the views time its
# clocks as propagated, like the partition's views and those of the kit-update ECO. Without
# this the top's views of the installed kit were written with ideal clocks, which left the
# tree's insertion delay out of every arc.
lappend clocked_stages eco
open_stage $source_stage

switch $source_stage {
  place - cts { estimate_parasitics -placement }
  final - eco { extract_parasitics -ext_model_file $kit_extraction_rules -for_timing }
  default { estimate_parasitics -global_routing }
}

if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $dir/$design.lef }
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
