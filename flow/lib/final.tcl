# Final stage: fill, final database, DEF and netlist, parasitics, extracted timing at the repair corners

source [file join [file dirname [info script]] common.tcl]
set corners $repair_corners
open_stage route
set dir [stage_dir final]

# fill
filler_placement [concat $kit_decap_cells $kit_fill_cells]
global_connect
check_placement -verbose

# The files are written before extraction, which drops the router's patches.
save_stage final

# checks
detailed_route -check_only -output_drc $dir/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# extracted timing, and the parasitics for flat timing across the levels
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
write_spef $dir/final.spef
report_stage final
