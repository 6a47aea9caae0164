# Placement stage: first placement, scan stitching by location, timing-driven placement and repair

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan
set dir [stage_dir place]

# first placement, which only serves to order the scan chains
global_placement -density $place_density

# scan chains
set flops [scan_flops]
set chains {}
foreach chain $scan_chains order [scan_order $flops [llength $scan_chains]] {
  lassign $chain scan_in end
  scan_stitch $scan_in $end $order
  lappend chains [list $scan_in $end $order]
}
scan_write_chains $dir/scan_chains.txt $chains
puts "place: [llength $flops] scan flops in [llength $chains] chains"

# timing-driven placement on the stitched netlist
global_placement -timing_driven -routability_driven -incremental -density $place_density

# repair
estimate_parasitics -placement
repair_tie_fanout -separation 2 [join $kit_tie_low /]
repair_tie_fanout -separation 2 [join $kit_tie_high /]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place

# first global route, as an estimate of congestion only; the placed database is already saved
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
