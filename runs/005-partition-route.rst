First layout of the real partition
==================================

The partition RTL at 176af7a (eight combining entries a bank) was synthesized by ``make
synth-partition`` to 16,591 cells with 4,208 registers, 163 clock gates and the four SRAMs
(``synth.v`` md5 ada76241). ``make final-partition abstract-partition`` then took it, with
the constraints of 1c203bb (``scan_out`` at 780 ps), from
the floorplan to the GDS and the routed views with 8 threads, in about 75 s in all. The
core is 135.0 x 67.5 um, sized by the floorplan's 48 % starting utilization.

=====================  ==========  ==========  ==========  ==========
figure                 placement   clock tree  global      final
                                               route       (extracted)
=====================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)   +109.8      +51.0       +83.4       +98.2
setup WNS at FF (ps)   n/a         +179.7      +190.4      +199.7
TNS                    0           0           0           0
hold at SS (ps)        n/a         +26.7       +30.8       +30.0
hold at FF (ps)        n/a         +6.5        +9.3        +7.9
cells (no fill)        21,283      23,361      23,900      23,900
utilization            54.3 %      56.6 %      57.1 %      57.1 %
=====================  ==========  ==========  ==========  ==========

The placement figure has an ideal clock, and the global-route column is after its repair.
The placement met its target (WNS at SS no worse than -55 ps, legal, no gcell over the real
tracks). Its first global route ended with 22 gcell edges one track over the 25 %
derated capacity, all with free tracks, scattered through the logic rather than in one
spot. A second placement at a density of 0.55 gave 19 such edges and moved the tightest
gcell elsewhere, so the density stayed at 0.60. The routing stage's own global route ended
the same way (12 edges, tightest 106 % at (47.9, 29.6) um), and detailed routing reached no
violations.

The worst path at placement runs from ``u_bank0.u_buffer.allocated_count[0]`` to
``u_bank0.u_port.rmw_row[5]`` through 19 logic levels, with 110 ps to spare. At sign-off
the worst setup path is from a buffer entry's row register to ``scan_out[3]`` (+0.114 ns),
and the worst register path from ``u_bank0.u_buffer.entry_valid[3][4]`` to
``u_bank0.u_port.write_check[6]`` (+0.140 ns), the same path that synthesis named as its
latest.

The tree has 196 to 207 ps of latency at SS with 10.8 ps of skew by the tree builder's own
count. Each SRAM hangs on a buffer of its own fed from the branch of its nearest leaf.

Hold repair added 1,675 buffers after the tree and 539 on the global routes, 9 % of the
cells. Of the first 1,675, 1,433 sit behind an input port buffer, so nearly every input bit
carries a delay cell, as on the stand-in: the SDC gives every input a minimum delay of 0 at
the clock's mean arrival, while the input register needs its hold time, 10 ps of
uncertainty and the derates. A minimum input delay that counts the top register's
clock-to-output would spare them.

Sign-off
--------

``signoff run signoff/wcb_partition.toml --only layout,decks,timing --out
build/wcb_partition/signoff-route`` took 10 minutes.

===========================  ================
figure                       sign-off
===========================  ================
setup slack SS / TT / FF     +0.114 / +0.172 / +0.204 ns
hold slack SS / TT / FF      +0.028 / +0.013 / +0.005 ns
clock latency / skew         0.192 / 0.021 ns
port skew                    0.016 ns
clock slew at TT             32.1 ps
router and drc violations    0, 0
utilisation                  57.1 %
cell area                    3,050 um2
wire length                  203,070 um
===========================  ================

Placement, grid, macros, routing, parasitics, electrical, slack, corners, lvs, drc,
exceptions, clocks, constrained and sdc passed. Antenna is N/A because the kit has no
antenna rules. Power and ir failed to run, because the bench does not build on the final
netlist::

    %Error: rtl/wcb_top.sv:627:36: Can't find definition of 'u_bank0' in dotted
      scope/variable: 'u_part0.u_bank0'

``wcb_top.sv`` reads each bank's ``u_buffer.allocated_count`` by a hierarchical path into
the partition, which the flat netlist no longer has. The drc deck ran on 36 of the die's 98
windows, and the fakeram macros are black boxes in drc and lvs.

The placed picture is ``doc/figures/wcb_partition_placed.png``. The logic fills the south
two thirds between the SRAM pairs, densest over the port edge, and leaves the area between
the data macros' north ends and under the check macros empty.
