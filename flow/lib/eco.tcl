# ECO stage on the routed database: threshold swaps for setup, then hold buffers with
# incremental placement and routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set corners $repair_corners
# A level with ECO edits (eco_edits set) starts from their stage, else from the final stage.
set eco_source [expr {[info exists eco_edits] ? "eco_edits" : "final"}]
lappend clocked_stages eco_edits
open_stage $eco_source
set dir [stage_dir eco]

# The source stage's parasitics are read rather than extracted again, since extraction in
# this session would drop the router's patches from the database that is saved below.
read_spef $design_dir/$eco_source/$eco_source.spef
report_stage eco before

# A cell swapped for another threshold keeps its footprint and pins, so no wire moves.
# Slower cells are not taken back here, and the clock tree is left alone.
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
  -skip_size_down -setup_margin $eco_setup_margin

# thresholds back from SLVT where slack allows
if {[info exists eco_recover_slack]} {
  recover_slvt $eco_recover_slack $eco_setup_margin
  report_stage eco recovered
}

# Hold: buffers only at the ends that miss the margin, placed and routed incrementally
remove_fillers
global_route -start_incremental
set old_places [cell_places]
set old_pins [net_pins]
set eco_setup_options {-skip_pin_swap -skip_gate_cloning -skip_last_gasp}
set eco_hold_options {-skip_pin_swap -skip_gate_cloning -skip_last_gasp}
flow_hook eco_repair
# A level may mend slew and load limits on the extracted wires first (eco_slew_margin, in
# percent of the limits), where routing made edges slower than the estimates had them.
if {[info exists eco_slew_margin]} {
  repair_electrical -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
}
if {[info exists eco_input_hold]} { input_hold_budget {*}$eco_input_hold }
repair_hold -hold_margin $hold_margin {*}$eco_hold_options
if {[info exists eco_input_hold]} { input_hold_budget [lindex $eco_input_hold 0] 0 }
route_changes hold $old_places $old_pins
if {[info exists eco_slew_margin]} { mend_detours eco mend $eco_setup_margin $eco_setup_options }

# edits of the block's own
if {[file exists flow/$design/eco.tcl]} { source flow/$design/eco.tcl }

# fill
filler_placement [concat $kit_decap_cells $kit_fill_cells]
global_connect
check_placement -verbose

# The files are written before extraction, which drops the router's patches.
save_stage eco

detailed_route -check_only -output_drc $dir/drc.rpt
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
write_spef $dir/eco.spef
report_stage eco
