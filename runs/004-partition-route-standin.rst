Partition clock tree, routing and GDS on the stand-in
=====================================================

The partition flow now runs past placement: clock tree, repair at SS and FF, global and
detailed routing, fill, the final DEF, netlist and database, the GDS and the routed views.
It was tried on the stand-in netlist of run 001 (11,590 cells, 3,275 registers) with
``make PNR_BUILD=build/pnr-scratch/sr PART_NETLIST=<stand-in> final-partition
abstract-partition`` and the committed functional SDC. Every figure below is the
stand-in's, so none of it stands for the real partition. The whole flow took under two
minutes, the routing stage 30 s.

Sign-off ran with ``--only layout,decks,timing`` on a private copy of the partition's
configuration that points at the stand-in's files (``build/pnr-scratch/signoff-standin.toml``).

Faults found and mended
-----------------------

SRAM clock latency. With the SRAM clock pins taken off before the tree and joined straight
to the nearest register leaf, each SRAM came 90 ps later than the registers::

    263.817 network latency g_bank[1].u_check.u_macro/clk      (registers 143 to 175 ps)

A fakeram clock pin loads 25 fF, about forty flops, on top of a leaf that already drives
forty. Each SRAM now gets a ``BUFx12f_ASAP7_75t_L`` of its own, placed 1 um off the pin
edge and fed from the net that feeds the nearest leaf buffer, so it sits one buffer below
the same branch as the registers. After that the latest clock pin at SS is a register at
186.8 ps, and no SRAM is among the extremes of ``report_clock_latency``.

Fill. ``filler_placement`` stopped with ``DPL-0050 No fillers found for LVTN``, because a
gap takes a filler of its neighbours' implant and the kit settings named RVT fillers only.
Fill and decap cells of all three Vt flavours are now listed.

Port buffers. The first sign-off failed one electrical item::

    fail port_buffers: 12 ports meet logic with no buffer or pad between: cfg_inj_arm[0],
      cfg_inj_arm[1], cfg_inj_double, cfg_inj_pos0[0], cfg_inj_pos0[1] and 7 more

Placement never buffered the ports, and the others passed only because hold repair had
put a buffer behind them. Placement now runs ``buffer_ports -inputs -outputs`` with
``BUFx2_ASAP7_75t_R`` (1,333 inputs, 178 outputs), and the item passed in the second run.

Results
-------

=========================  ===============  ===============
figure                     first sign-off   after the fixes
=========================  ===============  ===============
setup slack SS (ns)        +0.124           +0.145
hold slack FF (ns)         +0.006           +0.004
clock skew (ns)            0.014            0.016
port skew SS (ns)          0.007            0.008
clock slew TT (ps)         42.4             42.3
port_buffers               12 fail          pass
router violations          0                0
drc (judged rules)         0                not rerun
lvs                        pass             not rerun
utilisation                55.1 %           56.0 %
=========================  ===============  ===============

The first global route had 2,835 tracks of overflow, which the router's own rounds cleared
to none, at 100 % in the tightest gcell above the lane bus pins. Detailed routing started
at 1,537 violations and ended at none. Layout, grid, macros, routing, parasitics, corners,
drc, lvs, slack, clocks, sdc, constrained and exceptions passed. Antenna is N/A because the
kit has no antenna rules.

Hold repair takes 1,533 buffers after the tree and 446 more on the global routes, nearly all
of them in front of the input registers' D pins (1,368 of the 1,533). Each input arrives at
the clock's mean arrival with a minimum delay of 0 and a port buffer, while the flop needs
its hold time, 10 ps of uncertainty and the derates, so every input bit takes a delay
cell. A minimum input delay that counts the top register's clock-to-output would spare
most of them.

Not checked: power and ir could not run, because the bench names ``u_part0.u_bank0``, which
the stand-in lacks. The drc deck ran on 36 of the die's 91 windows, and the fakeram
macros are black boxes in drc and lvs. The second run took only electrical, slack and
clocks.
