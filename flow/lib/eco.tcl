# ECO stage on the routed database: threshold swaps on the extracted parasitics

source [file join [file dirname [info script]] common.tcl]
set corners $repair_corners
open_stage final
set dir [stage_dir eco]

# The final stage's parasitics are read rather than extracted again, since extraction in
# this session would drop the router's patches from the database that is saved below.
read_spef $design_dir/final/final.spef
report_stage eco before

# A cell swapped for another threshold keeps its footprint and pins, so no wire moves.
# Slower cells are not taken back here, and the clock tree is left alone.
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
  -skip_size_down -setup_margin $eco_setup_margin

# edits of the block's own
if {[file exists flow/$design/eco.tcl]} { source flow/$design/eco.tcl }

save_stage eco
file copy -force $design_dir/final/final.spef $dir/eco.spef
report_stage eco
