# ECO edits stage on the routed database, in a session of its own before the ECO stage,
# so that the ECO stage's repairs read parasitics extracted from the edited wires. The
# level's eco_edits list names the edits:
#   clock_leaves  clock leaves whose registers see more clock slew than clock_leaf_slew
#                 (ps, at the repair corners) move to the centre of their sinks
#   port_buffers  ports that meet logic with no buffer between get one of port_buffer_cell

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set corners $repair_corners
lappend clocked_stages eco_edits
open_stage final
set dir [stage_dir eco_edits]

# The final stage's parasitics, as the ECO stage reads them
read_spef $design_dir/final/final.spef

remove_fillers
global_route -start_incremental
set old_places [cell_places]
set old_pins [net_pins]
set moved {}
set ports {}
foreach edit $eco_edits {
  switch $edit {
    clock_leaves { set moved [clock_leaf_moves $clock_leaf_slew] }
    port_buffers { set ports [port_buffer_repair $port_buffer_cell] }
    default { error "eco_edits: no edit $edit" }
  }
}
route_changes eco_edits $old_places $old_pins

filler_placement [concat $kit_decap_cells $kit_fill_cells]
global_connect
check_placement -verbose

# The files are written before extraction, which drops the router's patches.
save_stage eco_edits

detailed_route -check_only -output_drc $dir/drc.rpt
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
write_spef $dir/eco_edits.spef

# the moved leaves' worst sink slew from the new wires
foreach name $moved {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} { set worst $slew }
  }
  puts [format "eco_edits: %s now gives its sinks %.1f ps" $name $worst]
}
puts "eco_edits: [llength $moved] clock leaves moved, [llength $ports] ports given a buffer"
report_stage eco_edits
