# ASAP7 kit files and cells

set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set kit_lib_dir $kit_dir/lib/NLDM

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_vts {R L SL}

# Liberty of the standard cells at one corner (SS, TT or FF)
proc kit_cell_liberty {corner} {
  global kit_lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_macro_lef {master} { return $::kit_dir/lef/$master.lef }

# The fakeram views are typical only; the SDC derates them.
proc kit_macro_liberty {master corner} { return $::kit_lib_dir/$master.lib }

set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}

# Fill and decap cells of every Vt, since a gap takes a filler of its neighbours' implant
set kit_fill_cells {}
set kit_decap_cells {}
foreach vt $kit_vts {
  lappend kit_fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} { lappend kit_decap_cells DECAPx${size}_ASAP7_75t_$vt }
}
set kit_hold_buffer BUFx2_ASAP7_75t_R
set kit_port_buffer BUFx2_ASAP7_75t_R
set kit_clock_buffer_pattern {^BUFx[0-9]+f?_ASAP7}
set kit_clock_inverter_pattern {^(INV|CKINVDC)x[0-9p]+_ASAP7}

# The kit has no antenna rules and no diode cell.
set kit_antenna_diode ""

# Flops and clock gates come from the netlist; repair may not add others.
set kit_dont_use {*x1p*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*}

# Scan flops: a DFFHQNxN becomes the SDFHxN of the same drive and Vt.
set kit_plain_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
proc kit_scan_flop {plain} {
  if {![regexp $::kit_plain_flop_pattern $plain -> drive vt]} { return "" }
  return SDFHx${drive}_ASAP7_75t_$vt
}

proc kit_make_tracks {} { source $::kit_dir/openRoad/make_tracks.tcl }

# Wire values for estimates. M8 and M9 get the extraction rules' values because the kit gives them none.
proc kit_wire_rc {clock_layer} {
  source $::kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer $clock_layer
}

set kit_extraction_rules $kit_dir/rcx_patterns.rules
