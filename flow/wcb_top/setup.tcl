# Top settings

set netlist build/wcb_top/synth/synth.v
set sdc_files {constraints/wcb_top_func.sdc}
set corners {SS}

# floorplan: two rows of four partitions with the spine between them
set block_masters {wcb_partition}
set sram_masters {}
set blocks_per_row 4
set block_channel 8.0
set block_edge 8.0
set core_aspect 2.0
set core_margin 1.08
set macro_row_halo 1.0
set tap_distance 25

# pins
set pin_layers_side {M4 M6}
set pin_layers_end {M5 M7}
set pin_depth 0.27

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set route_adjustment 0.25

# power grid: M8 and M9 carry the mesh from the bumps, M7 crosses the partitions
set grid_pin_layers {M9}
set grid_straps {
  {M5 0.12 2.16 1.08}
  {M6 0.288 4.32 2.16}
  {M7 0.544 10.8 5.4}
  {M8 1.6 21.6 10.8}
  {M9 1.6 21.6 10.8}
}
set grid_cut_pitch {M2-M5 {} M5-M6 {} M6-M7 0.078 M7-M8 {} M8-M9 0.114}

# scan: core chain k runs through the top's own segment k into partition k
set scan_enable_port scan_en
set scan_exclude {*u_rst_sync.* *.u_sync_*}
set scan_order_style ends
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" [list pin "u_part$chain/scan_in\[0\]"] clk]
}
lappend scan_chains {scan_in[8] {port scan_out[8]} ring_clk}

# placement
set place_density 0.55
set setup_margin 0
