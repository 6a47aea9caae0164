# Abstract and timing view of a hardened block, one corner a session

source [file join [file dirname [info script]] common.tcl]
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "place"}]
open_stage $source_stage
set dir [stage_dir abstract]
set corner [lindex $corners 0]

# The SDC's driving cells are taken off, because the timing model would add the clock
# port's driver to every arc and so read hold at the top too kindly.
set_drive 0 [all_inputs]

if {$source_stage in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $dir/$design.lef }
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
