# Routing stage: global route with repair, antenna repair, detailed route

source [file join [file dirname [info script]] common.tcl]
set corners $repair_corners
open_stage cts
set dir [stage_dir route]

# layer ranges of far bus segments, where the level sets them
flow_hook route_layers

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -guide_file $dir/route.guide -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route global_route

# repair on global routes
global_route -start_incremental
# A level may keep its edges a margin inside the slew limits for what detailed routing
# adds (route_slew_margin, percent), before setup repair and again after it, since setup
# repair sizes cells down for area up to the limits themselves.
set slew_options [expr {[info exists route_slew_margin] ? [list -slew_margin $route_slew_margin] : {}}]
repair_electrical {*}$slew_options
repair_timing -setup -setup_margin $setup_margin
if {[info exists route_slew_margin]} { repair_electrical {*}$slew_options }
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $dir/route.guide -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage route repaired

# antennas, where the kit has rules
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { lappend antenna_layers [$layer getName] }
}
if {[llength $antenna_layers]} {
  if {$kit_antenna_diode eq ""} { error "antenna rules on $antenna_layers but the kit names no diode" }
  repair_antennas $kit_antenna_diode -ratio_margin $antenna_ratio_margin
  check_antennas -report_file $dir/antenna_global.rpt
} else {
  puts "route: no antenna rules in the technology LEF, no antenna repair"
}

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
detailed_route -check_only -output_drc $dir/route_drc_check.rpt
if {[llength $antenna_layers]} { check_antennas -report_file $dir/antenna.rpt }

save_stage route
report_stage route
