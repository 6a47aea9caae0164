# Partition settings

set netlist build/wcb_partition/synth/synth.v
set sdc_files {constraints/wcb_partition_func.sdc}
set corners {SS}

# floorplan
set core_utilization 0.48
set core_aspect 2.0
set core_margin 1.08
set macro_channel 5.0
set sram_halo 0.5
set macro_row_halo $sram_halo
set tap_distance 25
set sram_masters {fakeram_256x64 fakeram7_256x32}

# pins
set pin_layers_south {M3 M5}
set pin_layers_west {M4}
set pin_depth 0.27

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5
set route_adjustment 0.25
set antenna_ratio_margin 10

# power grid, ending in M6 straps that are the supply pins
set grid_pin_layers {M6}
set grid_straps {
  {M5 0.12 2.16 1.08}
  {M6 0.288 4.32 2.16}
}
set grid_cut_pitch {M2-M5 {} M5-M6 {}}

# scan
set scan_enable_port scan_en
set scan_exclude {}
set scan_order_style bands
set scan_chains {
  {scan_in[0] {port scan_out[0]} clk}
  {scan_in[1] {port scan_out[1]} clk}
  {scan_in[2] {port scan_out[2]} clk}
  {scan_in[3] {port scan_out[3]} clk}
}

# placement
set place_density 0.60
set setup_margin 0
set utilization_limit 0.70

# clock tree and repair, both limits in ps
set repair_corners {SS FF}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 25
set cts_max_slew 60
set hold_margin 10

# kit-update ECO: slew mended 10% inside the limits on the updated capacitance
set eco_slew_margin 10
