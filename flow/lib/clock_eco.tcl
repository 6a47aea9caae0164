# Clock ECO stage on the routed database: clock leaves whose registers see more clock
# slew than clock_leaf_slew (ps, at the repair corners) move to the centre of their sinks
# and are routed again. It is a session of its own, so that the ECO stage after it reads
# parasitics extracted from the new wires when it repairs hold.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set corners $repair_corners
lappend clocked_stages clock_eco
open_stage final
set dir [stage_dir clock_eco]

# The final stage's parasitics, as the ECO stage reads them
read_spef $design_dir/final/final.spef

remove_fillers
global_route -start_incremental
set old_places [cell_places]
set old_pins [net_pins]
set moved [clock_leaf_moves $clock_leaf_slew]
route_changes clock_leaves $old_places $old_pins

filler_placement [concat $kit_decap_cells $kit_fill_cells]
global_connect
check_placement -verbose

# The files are written before extraction, which drops the router's patches.
save_stage clock_eco

detailed_route -check_only -output_drc $dir/drc.rpt
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
write_spef $dir/clock_eco.spef

# the moved leaves' worst sink slew from the new wires
foreach name $moved {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} { set worst $slew }
  }
  puts [format "clock_eco: %s now gives its sinks %.1f ps" $name $worst]
}
report_stage clock_eco
