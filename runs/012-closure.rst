Closure of both levels on the installed kit
===========================================

Both levels were rebuilt from the committed files with 8 threads (partition to GDS and
views in about 2 minutes, top to GDS and views in about 9) and signed off. This record
covers the causes of the top's misses in the first full run and their fixes, the spine
trials for the round bus, and the what-if timing with M2 to M4 capacitance raised by 10%.
The databases of this run are the frozen ones of the kit update; ``signoff/frozen/``
holds the checksums of their DEF and netlist.

Equivalence and the scan chains
-------------------------------

The first run's equiv and rtl checks failed on 8 of 10,760 partition pins::

    fail macros: 8 of 10760 macro inputs differ from the synthesised netlist:
      u_part7/scan_in[0], u_part6/scan_in[0], ...

Core chain k ran from ``scan_in[k]`` through the top's own segment into partition k, so
layout moved each partition's ``scan_in[0]`` from the port's net to the segment's last
flop. The chain now runs the other way: from ``scan_in[k]`` through the partition's four
chains, as the RTL wires them, and then through the top's segment, which starts at the
partition's ``scan_out[3]`` pin and ends at ``scan_out[k]`` (``scan_order_style starts``
in ``flow/wcb_top/setup.tcl``). Every partition pin keeps its RTL net, and only the
top's scan outputs are rewired, which ``[[inserted]]`` covers. equiv and rtl passed.

rtl still leaves 89 of 43,019 compare points to 20,000 random cycles::

    note: not a full proof: 89 of 43019 compare points rest on 20000 random cycles
      (u_error_log.corr_added[1], u_error_log.corr_added[2], u_error_log.uncorr_added[1] and 86 more)

These are the event counts of the error log (5), the picker's rows-left counts (80), its
retire and advance registers and the store port's two ready registers: counting logic
that synthesis builds as adder trees. The registers keep their RTL names, and a run with
patience 10 in place of 3 left the same 89. ``make equiv-top`` proves the top's netlist
equal to its RTL with the project's own proof (partitions as black boxes at their pins,
``scan_en`` at 0): all 11,999 compare points, in 10 s, for the installed kit's ECO
netlist and for the updated kit's.

Clock slew, hold and the ECO stage
----------------------------------

The store port's leaves had 61.2 ps of slew at TT against 60. The top's tree now aims at
50 ps (``cts_max_slew``), and clocks passed. Both levels repair hold with 10 ps in hand
(``hold_margin``), since a block loses 4 to 6 ps in flat timing. The top's final stage
still read -4.2 ps of hold at FF on scan paths between neighbouring store entries, whose
leaves differ by 47 ps, so the ECO stage now adds hold buffers after its threshold swaps
and places and routes only the cells and nets that changed (``flow/lib/eco_route.tcl``).

=================  ==========  ==========  =========================================
top stage          setup SS    hold FF     changes
=================  ==========  ==========  =========================================
final              -3.3        -4.2
ECO                +10.4       +10.0       7 threshold swaps, 124 hold buffers,
                                           311 nets routed again, 0 violations
=================  ==========  ==========  =========================================

Power and IR drop
-----------------

Power and IR drop ran once the locked limits stopped giving power to the SRAMs, which sit
inside the partitions: each partition counts with the 36.36 mW of its own run. Power
passed. The IR drop did not::

    fail drop/VDD: 2.998 % (at most 1.5), 21 mV at u_part4 (80.082, 43.392)
    fail drop/VSS: 3.3289 % (at most 1.5), 23.3 mV at u_part2 (389.394, 267.096)

The eight lowest nodes of the run's voltage map are the eight partitions, each at one
point on M1 at its centre (u_part4 at 80.08, 43.39 um, u_part2 at 389.39, 267.10 um),
0.679 to 0.689 V against 0.689 V for the worst cell of the top's own. Sign-off thus joins
each partition's 52 mA to the grid at one node, where the partition draws it through its
M6 supply straps over its whole area, as its own run (0.25%) models. The item stays
open, with a reason that starts with 'tool:'. ``make ir-top`` stands in for it: the top's
own cells, timed at SS with default activity and the partitions drawing no current, drop
0.22% on VDD and 0.26% on VSS from the M9 pins. It leaves out the partitions' current in
the top's straps, so it does not show that the top meets its 1.5%.

The round bus
-------------

The first run closed the top only by threshold swaps on one path, from the round register
``u_picker.g_data[7].data[76]`` through 20 BUFx2 to ``u_part0/rnd_data[972]``. Read by
layer, that net ran with detours of 30 to 60 um of wire between buffers 8 to 12 um apart,
much of it on M3 and M7 turns, and in trial B below the worst such net ran its trunk
along the south partitions' pin row (y = 86 to 89 um) with a BUFx2 every 5 to 10 um. The round
register drives each of its 1,153 bits to all eight partitions, and the pins of a row of
partitions lie on one line, so the shortest tree runs along the pin rows, where the
tracks are already taken by the pins' own wiring. Four changes were tried:

=====  ============================================  =========  ==========  ==========  ==============
trial  change                                        global     after its   final       after ECO
                                                     route      repair
=====  ============================================  =========  ==========  ==========  ==============
first  none (first full run)                         -321.7     -144.8      -29.1       +10.4, SLVT
                                                                                        24.6%
A      round-bus nets held to M6 and M7              -299.7     -63.7       -29.6       +2.5 (swaps
                                                                                        only)
B      A, and repairs may use every buffer           -362.5     -59.1       -56.9       not run
C      round register copied for each row of         failed     --          --          --
       partitions, nets on M6 and M7
D      C with the nets on M4 to M7                   failed     --          --          --
kept   first run's spine, with the chains, slew      -304.3     -72.4       -3.3        +10.4, SLVT
       and hold settings above                                                          26.4%
=====  ============================================  =========  ==========  ==========  ==============

Holding the bus to M6 and M7 (A) took 80 ps off the global route's estimate after repair,
but extraction read about the same, and the open buffer choice (B) put BUFx6f on the
trunk but left the chains of BUFx2 along the pin rows. Copies of the register for each
row (C, D) double the horizontal tracks that the bus needs, since each copy drives its
own trunk along the spine: the first routes overflowed by 1.16 million tracks against
0.62 million, 181% of capacity at the north centre, where 843 nets had to enter the
channel of the ring node through 814 tracks::

    [WARNING GRT-1285] 843 nets must cross the edge of the area from (306.1, 232.0) to
      (316.4, 303.8) um, but at these settings the router counts 814 tracks across it

The RTL change was taken back, and trials A and B left no setting behind: the
``net_layers`` and ``opt_config`` settings that they used are not set. The kept run
reached +10.4 ps after 7 threshold swaps, and its worst path is now a store port path
(``u_store_port.decode_sel`` to ``room_q``), not the round bus. Threshold recovery
------------------

The stage reports counted 26.4% SLVT, but over all cells with the taps; ``make targets``
counts the logic cells alone and read 28.8% (43,729 of 151,985), over the 28% limit. The
repair on global routes, which sees the round bus 300 ps late, takes the share from 7.5%
to 26.4% before extraction shows the bus within 4 ps, and most of those cells end on
paths with hundreds of ps in hand: 33,864 SLVT cells had at least 200 ps. A recovery by
``repair_timing -recover_power`` with matching footprints and 20 ps kept was tried on the
final database and taken back by the tool itself, which found that it saved no area or
cost slack. The ECO stage now gives LVT of the same footprint to every SLVT cell whose
outputs keep at least 100 ps (``eco_recover_slack``), and takes back any swap on a path
that then misses its 10 ps; no wire moves.

==================  ==========  ==========  ===========================
top ECO             setup SS    hold FF     SLVT (all cells / logic)
==================  ==========  ==========  ===========================
before recovery     +10.4       +10.0       26.4% / 28.8%
after recovery      +10.3       +10.0       4.1% / 4.5%
==================  ==========  ==========  ===========================

36,963 cells took LVT and none had to be taken back. The database after recovery is the
frozen one.

What-if timing with M2 to M4 capacitance raised by 10%
------------------------------------------------------

``make what-if`` extracts each level with the updated kit's rules, on the installed
kit's cells, and times each alone and then flat in func mode. Slack in ps:

==================  ==========  ==========  ==========  ==========
level               setup SS    hold SS     setup FF    hold FF
==================  ==========  ==========  ==========  ==========
partition           +42.6       +16.0       +180.2      +11.5
top (views)         -0.3        +32.6       +327.8      +9.9
flat, func          -0.3        +32.6       +315.0      +5.5
==================  ==========  ==========  ==========  ==========

The top loses 10.7 ps, on one store port path (TNS -0.3 ps). The aim of positive slack
in the what-if is missed by 0.3 ps. The partition loses 0.4 ps.

Sign-off and own checks
-----------------------

The partition: ``SIGNOFF PASS``, 28 checks, setup +78.2 ps, hold +10.3 ps, recorded. The
top before its threshold recovery: ``SIGNOFF OPEN`` on ir alone, 28 passed (setup
+13.2 ps, hold +8.9 ps, mutants 29 of 30 and 19 of 20). The top after it, the frozen
database: every layout and timing check passed (setup +13.2 ps, hold +8.9 ps), while
bench, coverage, mutants, gatesim, power and goals failed because the testbench did not
build (a testbench edit, since taken back, was in the tree); a run of those checks alone
on the same database then passed them, with ir open. Own checks on the frozen databases:
scan shift (4 and 9 chains), the four-state runs, write latency, flat timing (func at SS
+10.3 ps, hold at FF +6.1 ps), ``make equiv-top`` (all 11,999 points) and ``make
ir-top``. ``make targets`` passes SLVT (1.0% and 4.5%), outlines, channels and
utilization, and fails the IR sum and clock skew against the tree builder's aims (34.2 ps
against 25, 39.5 ps against 30).
