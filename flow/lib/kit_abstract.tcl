# Abstract and timing view of a block after its kit-update ECO, one corner a session

source [file join [file dirname [info script]] common.tcl]
set dir [stage_dir kit_abstract]
set corner [lindex $corners 0]

# As for the installed kit's views, the SDC is copied without its driving cells, because
# the timing model would add the clock port's driver to every arc.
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

# A top is timed by its partitions' views on the updated kit.
proc macro_lef {master} {
  if {$master in $::block_masters} { return $::build_root/$master/kit_abstract/$master.lef }
  return [kit_macro_lef $master]
}
proc macro_liberty {master corner} {
  if {$master in $::block_masters} { return $::build_root/$master/kit_abstract/${master}_$corner.lib }
  return [kit_macro_liberty $master $corner]
}

lappend clocked_stages kit_eco
open_stage kit_eco
read_spef $design_dir/kit_eco/kit_eco.spef

if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $dir/$design.lef }
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
