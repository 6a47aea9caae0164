# Constraints of one mode for the hand-off, written out plain, so that they read without
# the helpers that the project's own files source

source [file join [file dirname [info script]] common.tcl]
set source_stage $::env(ABSTRACT_SOURCE)
set mode $::env(FLOW_MODE)
set dir [stage_dir [expr {$source_stage eq "kit_eco" ? "kit_handoff" : "handoff"}]]

set ::clock_tree_built 1
open_stage $source_stage
write_sdc -no_timestamp $dir/${design}_$mode.sdc
