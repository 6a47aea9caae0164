# Placement stage: first placement, scan stitching by location, timing-driven placement and repair

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan
set dir [stage_dir place]

# first placement, which only serves to order the scan chains
global_placement -density $place_density

# scan chains, a clock at a time
set chains {}
foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 2 }]] {
  set specs [lsearch -all -inline -index 2 $scan_chains $clock]
  set flops [scan_flops $clock]
  switch $scan_order_style {
    bands { set orders [scan_order $flops [llength $specs]] }
    ends { set orders [scan_order_to_ends $flops [lmap spec $specs { lindex $spec 1 }]] }
    starts {
      set orders [lmap order [scan_order_to_ends $flops [lmap spec $specs { scan_anchor [lindex $spec 0] }]] {
        lreverse $order
      }]
    }
  }
  foreach spec $specs order $orders {
    lassign $spec start end
    scan_stitch $start $end $order
    lappend chains [list $start $end $order]
  }
  puts "place: [llength $flops] scan flops on $clock in [llength $specs] chains"
}
scan_write_chains $dir/scan_chains.txt $chains
set unchained [expr {[llength [scan_flops]] - [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 2] }]]}]
if {$unchained} { error "$unchained scan flops are on no chain's clock" }

# layer ranges of the long buses, and the level's own settings for the repairs
flow_hook place_layers
if {[info exists opt_config]} { set_opt_config {*}$opt_config }

# timing-driven placement on the stitched netlist
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Every port that switches gets a buffer of its own, as sign-off asks; constant ports and
# the clock get none.
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer

# A level may give the buffers of some inputs another cell: port_buffer_cells holds pairs
# of port patterns and a cell, such as a delay cell where every input needs hold padding.
if {[info exists port_buffer_cells]} {
  foreach {patterns cell} $port_buffer_cells {
    set changed 0
    foreach port [get_ports $patterns] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set inst [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $inst] name] ne [lindex [split $kit_port_buffer /] end]} continue
        replace_cell $inst $cell
        incr changed
      }
    }
    if {!$changed} { error "place: no port buffer of $patterns to make $cell" }
    puts "place: $changed port buffers of $patterns made $cell"
  }
}

# repair
estimate_parasitics -placement
repair_tie_fanout -separation 2 [join $kit_tie_low /]
repair_tie_fanout -separation 2 [join $kit_tie_high /]
repair_electrical
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place

# first global route, as an estimate of congestion only; the placed database is already saved
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
write_guides $dir/route_estimate.guide
