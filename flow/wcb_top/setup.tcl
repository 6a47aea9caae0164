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
set block_side_track {0.048 0.012}
set core_aspect 2.0
set core_margin 1.08
set macro_row_halo 1.0
set tap_distance 25
set port_buffer_strip 10.0
set store_band 30.0
set round_band 24.0
set band_inset 15.0
set read_band 24.0

# pins
set pin_layers_side {M4 M6}
set pin_layers_end {M5 M7}
set pin_depth 0.27

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set route_adjustment 0.15

# power grid: M8 and M9 carry the mesh from the bumps, M7 crosses the partitions
# M8 and M9 carry no signals, so they are as dense as the wide-metal spacing of 1 um
# allows. M8 pairs follow the partitions' 4.32 um supply straps. An M9 pair needs 4.804 um,
# and the grid takes the densest pitch above that which divides the partition column pitch
# (29 pairs in 141.696 um). "blocks" takes the offset from the partitions.
set grid_pin_layers {M9}
set grid_straps {
  {M5 0.12 2.16 1.08}
  {M6 0.288 4.32 2.16}
  {M7 0.544 10.8 5.4}
  {M8 1.152 4.32 blocks}
  {M9 1.402 4.806 blocks}
}
set grid_cut_pitch {M2-M5 {} M5-M6 {} M6-M7 0.078 M7-M8 {} M8-M9 0.114}
set block_grid_halo 0.5
set block_supply_layer M6
set block_strap_layer M7
set block_strap_flank 0.704

# scan: core chain k runs from scan_in[k] through partition k's four chains, as the RTL
# wires them, and then through the top's own segment k to scan_out[k]. The partitions'
# pins thus keep their RTL nets, and only the top's scan-out ports are rewired.
set scan_enable_port scan_en
set scan_exclude {*u_rst_sync.* *.u_sync_*}
set scan_order_style starts
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list [list pin "u_part$chain/scan_out\[3\]"] [list port "scan_out\[$chain\]"] clk]
}
lappend scan_chains {scan_in[8] {port scan_out[8]} ring_clk}

# placement
# At 0.55 the intake's comparators packed under the spine's busiest crossing (x = 225 to
# 250 um) once the crosstalk cures were off, and detailed routing stalled at 400 faults
# there; 0.35 spreads them (record "The top's area and power: first attempt").
set place_density 0.35

# Area and power recovery (design review DR-15 to DR-19; records "The top's area and
# power: baseline of release 1.0" and the three attempts after it)
# - No crosstalk cures: the repairs buffered every net into or over a partition for sharp
#   edges, 92,166 buffers at the routing stage alone, which no limit asks for.
# - Edges a margin inside the slew limits (percent) on global routes, and on the extracted
#   wires of the ECO stage, since without the cures long nets otherwise left the slew
#   limit after detailed routing.
# - Every port keeps its buffer, and the store inputs' buffers are delay cells: each store
#   input needs about 50 ps of hold padding at FF, which one HB4xp67 gives.
# - The rows within pin_edge_keepout um of the partitions' pin edges are taken out
#   (flow/wcb_top/floorplan.tcl).
set repair_crosstalk 0
set route_slew_margin 40
set eco_slew_margin 10
set port_buffers_stay 1
set port_buffer_cells {{st_valid st_active* st_data* st_mask* st_addr*} HB4xp67_ASAP7_75t_R}
set pin_edge_keepout 8.0

set setup_margin 0

# clock tree and repair, both limits in ps
# Estimates foretell extraction: with the wire values alone the tree builder priced the far
# trunks above what routing and extraction gave them, and the tree came out at 43.8 ps of
# skew against 27.0 ps with the rules.
set estimate_from_extraction 1
set repair_corners {SS FF}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set cts_max_slew 50
set hold_margin 10
set antenna_ratio_margin 10

# Delay cells for hold repair alone: in the spine the design repair had taken them as slew
# buffers on long wires, where each costs 60 to 80 ps, and in SLVT they count against the
# level's 28% share. They stay barred from every other step, and hold repair may use the
# RVT and LVT ones (flow/lib/common.tcl, repair_hold).
lappend kit_dont_use HB*_ASAP7_75t_*
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# Hold is repaired on global routes, whose clock nets have their real layers, not on the
# tree's placement estimates, which padded 14,981 ends (DR-16).
set cts_hold_repair 0

# ECO on the routed top. The margin is for a kit update: 10% more M2 to M4 capacitance
# took 32.6 ps off the worst path of the round bus, and with 10 ps the what-if timing
# missed by 19.6 ps.
set eco_setup_margin 25

# ECO edits on the routed top, in a stage of their own before the ECO stage.
# Clock leaves: the tree builder makes none of its buffers a member of the store, round or
# read-out region, so the legalizer keeps its leaves outside them, up to 17 um from their
# registers. One such leaf of the store port's first entry gave 30 registers 66.3 ps of
# clock slew at TT against sign-off's 60 ps. A leaf whose sinks read more than
# clock_leaf_slew (ps, at SS) joins its sinks' region and moves to their centre.
# Port buffers: the repair at global route took away the buffers of rd_req_valid[7] and
# [13], so those ports met logic directly; each such port gets a buffer again.
set eco_edits {clock_leaves port_buffers}
set clock_leaf_slew 60
set port_buffer_cell BUFx2_ASAP7_75t_R

# Flat timing counts the port budgets from the mean clock arrival over the partitions'
# registers as well, which at FF lies about 17 ps ahead of the top's own. The ECO's hold
# repair therefore pads the core inputs with 20 ps more than the top alone asks for.
set eco_input_hold {{st_valid st_active* st_data* st_mask* st_addr* rd_req_*} 20}

# The repair on global routes saw the round bus up to 300 ps late and took the SLVT share
# from 7.5% to 26.4% of all cells (28.8% of the logic cells), most of it on paths that
# extraction shows with hundreds of ps in hand. The ECO stage gives those cells LVT back.
set eco_recover_slack 100
