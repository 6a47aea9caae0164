# Repairs on a routed database move no cell that they do not change. Hold repair pads only
# the ends that miss the margin: without -hold_missed_only it also padded ends that met
# it, with 710 buffers on the partition where 94 served.
lappend ::eco_setup_options -skip_cell_moves -skip_placing_again
lappend ::eco_hold_options -hold_missed_only -skip_cell_moves -skip_placing_again
