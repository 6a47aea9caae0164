The depth-8 layout and its build of record
==========================================

This record covers the new layout of both levels from three changes to the RTL and the
flow: the ring node stops on the first flop after its reset synchronizer (design review
R5-1), the combining depth is the requirements' planned 8 instead of 15 (R5-2), and the
partition's scan bands are formed by height (R5-3). Both levels were laid out once from
them, signed off on the installed kit, and taken to the updated kit by the kit-update
ECO on the new frozen databases.

The first layout
----------------

Synthesis at depth 8 gave 16,656 partition cells (4,211 flops) against 21,947 at depth
15, and 39,643 of the top's own. The partition's outline at 48% came to 135.00 x 67.50
um (9,112.5 um2, against 10,708 um2), and the top to 580.01 x 289.98 um with columns every
141.696 um and 6.696 um channels. The top's M9 straps had repeated 32 times over the old
column pitch at a fixed 4.806 um, which does not divide the new one, so the grid now
takes the densest pitch that does (4.886 um, 29 pairs a column).

The first build of record, ``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` at
``c263244`` in a fresh clone, stopped at the partition (exit status 2)::

    FAIL  electrical   11 of 13 items passed, 65 s
            fail slew/func/SS: 68 pins over; worst round_data[103]$_DFF_P_/SE 0.3996 ns (at most 0.32)
            fail slew/shift/SS: 68 pins over; worst round_data[103]$_DFF_P_/SE 0.3996 ns (at most 0.32)
    SIGNOFF FAIL wcb_partition (not signed off): 23 passed; failed: electrical; open: bench, coverage, mutants, gatesim

The 68 pins lie on the scan enable's buffer tree. The functional constraints hold
``scan_en`` at 0 by case analysis, so the layout's timer gave those nets no slew and
``repair_design`` never saw them, while sign-off judges slew in the shift mode as well.
Only the kit-update ECO had lifted the case for its slew repair. Every slew, load and
fanout repair of the flow now runs with the case lifted and sets it again afterwards
(``repair_electrical``). A run of sign-off's electrical, slack and clocks checks alone on
the rebuilt partition then passed.

The rebuilt top then showed a second fault in its ECO stage, which routes the nets of its
hold buffers last and timed nothing after that route. A slew buffer that the stage's own
repair had placed 61 um from its load got a route of about 150 um round the spine's
congestion (493 ps against 320 ps), and in the kit-update ECO a round-bus net to
``u_part0`` took a similar detour (-63.0 ps). Both ECO stages now extract after their
route, mend slew and setup once more and route what that changed (``mend_detours``).

=====================================  =================  =================
router's own figures, ps               before the mends   after
=====================================  =================  =================
top ECO stage, setup / hold            +13.0 / +5.7       +13.0 / +5.7
top ECO stage, worst slew              493 ps             within 320 ps
top kit-update ECO, setup / hold       -63.0 / +10.7      +10.0 / +10.6
partition kit-update ECO               +99.8 / +10.1      +99.8 / +10.1
=====================================  =================  =================

The "before" column is the top built with ``repair_electrical`` but without the second
repair; the layout of ``c263244`` (neither change) had read +32.6 / +9.8 ps at its ECO
stage and +4.3 / +10.5 ps in its kit-update ECO. Sign-off's electrical and slack checks
alone on the mended top read 13 of 13 and 42 of 42 (+43.5 ps setup at SS, +4.1 ps hold
at FF).

The build of record at ``52f6fd2``
----------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran at ``52f6fd2`` in a fresh
clone (``/work/bor3``, beside the main checkout) with an empty build folder, after CI's
install steps and with an empty HOME, on 25 December 2026 from 10:25:13 to 12:43:36 UTC,
and ended with exit status 2 at the own checks (below). The kit-update ECO of each level
found the rebuilt DEF and netlist equal to ``signoff/frozen/``, and ``make handoff`` wrote
both kits' views before any sign-off run; both manifests name ``# commit
52f6fd22f7f1da8d74c4c41129556ed185f75a27``.

=====================  ================================  ======  ======  ==========  =======
configuration          verdict                           setup   hold    power (mW)  IR drop
=====================  ================================  ======  ======  ==========  =======
wcb_partition          SIGNOFF OPEN, 24 checks passed    +137.1  +8.3    35.00       0.23%
wcb_partition_kit      SIGNOFF OPEN, 25 checks passed    +123.2  +8.8    34.97       0.23%
wcb_top                SIGNOFF OPEN, 24 checks passed    +43.5   +4.1    313.53      0.42%
wcb_top_kit            SIGNOFF OPEN, 25 checks passed    +34.1   +6.7    314.45      0.42%
=====================  ================================  ======  ======  ==========  =======

Slack in ps, setup at SS and hold at FF. The last lines of the four runs::

    SIGNOFF OPEN wcb_partition (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wcb_partition_kit (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wcb_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN wcb_top_kit (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults, record

Every open item is the locked testbench's ``partial_rmw`` run at depth 8 (design review
R5-5)::

    fail run/test=partial_rmw: BENCH FAIL: 29 errors, after: BENCH ERROR at 1463.943 ns, cycle 1316: bank 4 row 151 read at cycle 1307 (st_idle 1) returned 000000000000865e; newest allowed 0000000000000000, ...
    error run: with no mutant on, run test=partial_rmw of wcb_tb does not pass on the RTL as Yosys reads it: ...
    fail synth/test=partial_rmw: fails from seed1, seed2, seed3, ones: BENCH FAIL: 29 errors, ...

Its cases fill combining entries 0 to 12 of one bank and expect six partial rows of one
bank to stay undrained at the default threshold of 2, which needs at least 9 entries, so
at depth 8 the rows drain as the specification says while the bench expects a core reset
to drop them. The bench's other runs pass on the RTL and on both netlists. Sign-off takes
coverage and mutants only when every run passes, so neither was measured; the top's
levels check is open with the partition. The store bandwidth (128 bytes a cycle) and
read latency (8 cycles) figures come from the passing runs.

Other sign-off figures of the top, installed and updated kit: clock slew at TT 40.4 and
41.5 ps (limit 60 ps), port window at SS 36.1 and 36.8 ps (limit 55.6 ps), IR drop 0.21%
on VDD and 0.42% on VSS on both (limit 1.5%), 95,106 and 95,154 placed cells without taps
or fill, die 168,192 um2. The partition: 21,448 and 21,453 placed cells, die 9,112.5 um2,
clock slew 33.1 and 33.7 ps.

The own checks
--------------

The first run of the own checks stopped at ``make targets``::

    targets: signoff/pending lists targets.partition.clock_skew, but nothing under it misses; remove the row
    targets: FAIL (1 failed, 2 open, of 20)

The partition's skew is now 21.9 ps against the tree builder's aim of 25 ps. Commit
``960fd8f`` removed the row and brought the top's skew and what-if rows to this build's
figures; the clone took that commit and ran the own checks of both kits again on the
same databases, ``make -j1 -o signoff-top -o signoff-top-kit signoff-checks
signoff-checks-kit``, from 12:51 to 12:54 UTC with exit status 0.

On the installed kit: scan shift passed (4 chains in the partition, 9 at the top), the
four-state runs passed, write latency read ``OPEN (355 of 1633 above 10 cycles, listed in
signoff/pending as write-latency.top.full_row)`` with 7 cycles through an idle bank and 14
behind an 8-round warp, flat timing met every mode and corner (func +12.5 ps setup at SS
and +2.4 ps hold at FF), the IR stand-in read 0.13% (VDD) and 0.14% (VSS), 0.36% and
0.37% with the partition, and the top's ECO netlist was proved equal to the RTL
(``EQUIVALENT``, exit 0). ``make what-if`` read ``OPEN (2 of 18 open, listed in
signoff/pending)``: the top at -19.6 ps alone and -21.1 ps flat, on the round bus from
``u_picker.g_data[0].data[19]`` to ``u_part4``; the partition at +107.4 / +8.9 ps.
``make targets`` read ``OPEN (2 of 20 open, listed in signoff/pending)``: the top's clock
skew (59.7 ps) and the what-if aim; placed cells 95,106 (aim at most 110,000), own power
313.53 - 279.98 = 33.55 mW (aim at most 41.2 mW), SLVT share 0.5% and 4.5%.

On the updated kit: no banned cell in either level's ECO netlist or DEF (50,703 and
424,873 instances), both ECO netlists proved equal to the RTL, scan shift (4 and 9
chains) and the four-state run passed, flat timing met every mode and corner (func +10.0
ps setup at SS and +4.3 ps hold at FF), the IR stand-in read 0.13% and 0.14%, and
``make targets`` read the same two listed misses as open (60.3 ps of skew, and the
what-if aim); placed cells 95,154, own power 314.45 - 279.79 = 34.66 mW, SLVT share 4.5%.

Against release 1.1
-------------------

==================================  ===================  ===================
figure, ps unless named             release 1.1          this build
==================================  ===================  ===================
partition setup / hold, installed   +78.2 / +10.3        +137.1 / +8.3
top setup / hold, installed         +29.6 / +8.0         +43.5 / +4.1
top setup / hold, updated kit       +38.0 / +8.7         +34.1 / +6.7
flat func setup / hold, installed   +12.9 / +8.8         +12.5 / +2.4
top clock skew, installed           35.2                 59.7
what-if, top alone / flat           +2.7 / -2.8          -19.6 / -21.1
partition die (um2)                 10,708               9,112.5
top die (um2)                       195,529              168,192
partition placed cells              28,161               21,448
top placed cells                    94,139               95,106
top's own power, installed (mW)     35.70                33.55
==================================  ===================  ===================

The die falls by 14% at both levels. The top's hold margin and the what-if timing are
the figures that lost most; neither was worked on in this build.

Not run or not checked
----------------------

Coverage and mutants were not measured at depth 8 (above). No release run was made,
since the release bars allow nothing open. The hold buffers on the top's scan-shift paths
and the top's clock skew were not worked on. The ring-reset testbench cannot show the
fault of R5-1 in a zero-delay simulation; the netlist check ``make reset-fanout`` shows
the mend.
