The depth-8 top's clock skew and what-if slack, and the build of record
=======================================================================

The depth-8 layout of record "The depth-8 layout and its build of record" had lost two
figures that release 1.1 gave for the top. Sign-off read the clock skew at 59.7 ps on
the installed kit (35.2 ps in release 1.1), and the what-if timing with 10% more M2 to
M4 capacitance read -19.6 ps for the top alone and -21.1 ps flat (+2.7 and -2.8 ps).
The hold slack had fallen too, from +8.0 to +4.1 ps in sign-off and from +8.8 to +2.4
ps flat. This record finds the causes in trial layouts of the top, gives the mends, and
reports two builds from a fresh clone: the build of record at ``a8163d4``, and the
build at ``3220be4``, which split the top's wide clock gates and was taken back because
the project's equivalence proof could not decide its routed netlist. Both take the
locked testbench with its corrected ``partial_rmw`` run and the partial-row drain bench.

Where the skew came from
------------------------

Sign-off's clock skew is the spread of the ``clk`` registers' arrivals at SS in func
mode. The trials read the same spread from the router's extraction, which runs 14 to 20%
above sign-off's (68.1 and 42.2 ps where sign-off read 59.7 and 35.2 ps).
In that layout the earliest 600 registers were those of store entries 0 and 1, at 415 to
457 ps against a median of 455 ps. The tree stage had taken a level-3 tree buffer out
above entry 0's clock gate::

    cts: clkbuf_leaf_9_clknet_spine taken off clkbuf_3_0__f_clknet_spine onto clknet_2_0__f_clknet_spine (for u_store_port.g_entry\[0\].u_gate.u_icg)
    cts: 1 balance buffers taken out above early clock gates

That step took single-load buffers out above the store entries' gates, to bring their
registers in about 15 ps earlier (design review DR-16). In release 1.1's tree it found
no such buffer and took none out, so its effect depended on the tree's shape alone. It
also set the port window: sign-off's worst port register was ``g_entry[0].addr[312]``,
36.1 ps ahead of the mean. The step and its settings are removed.

The second cause was in the estimates. Without extraction rules the router estimates
wires from the kit's wire values alone, as its clock tree stage's log noted, and not as
extraction will see them.

The tree builder then balanced against trunk delays that routing and extraction did not
give: in a trial, the far read-port registers came in 27 ps earlier after routing than
at the tree stage. With the extraction rules set for the estimates (a hook in
``tools/hooks``, the top's setting ``estimate_from_extraction``) the tree stage reads
27.0 ps of skew instead of 43.8 ps. The partition keeps its estimates, since its skew
(21.9 ps) meets its aim and its layout stays as frozen.

Where the what-if slack went
----------------------------

The what-if path ran from ``u_picker.g_data[0].data[19]`` to ``u_part4``, 270 um west,
through BUFx2 slew buffers on nets of 90 to 124 um and an INVxp33 at the end: 292 ps of
wire delay where the best wires would take 94 ps. The top's worst slack fell by 32.6 ps
from the router's nominal extraction (+13.0 ps at the ECO stage) to the what-if, against
10.9 ps in release 1.1's top. The ECO stage repaired setup only to its margin of 10 ps on
the router's extraction, so such paths went negative. The margin is now 25 ps. The ECO
stage only swaps thresholds for setup, so no wire moves.

Trials
------

Each trial laid out the top from its floorplan at 4 threads, from the commit of the
layout of ``52f6fd2`` with the change named, and was timed by the router's extraction.
Spread is the ``clk`` registers' arrivals at SS, with the 1st to 99th percentile in
brackets. The what-if is ``make what-if`` on the trial.

=====================================  ==========  ===============  =============  ===============
trial                                  tree stage  spread           ECO stage      what-if, alone
                                       skew (ps)   (ps)             setup / hold   / flat (ps)
=====================================  ==========  ===============  =============  ===============
layout of ``52f6fd2``                  43.8        68.1 (54.1)      +13.0 / +5.7   -19.6 / -21.1
release 1.1's top, rebuilt             33.2        42.2 (34.4)      +13.6 / +10.0  +2.7 / -2.8
A: no early clock gates                43.8        47.5 (43.2)      +11.2 / +10.0  -0.8 / -0.8
B: A, and slew repair under the        41.6        57.1             +10.9 / +10.1  -6.5 / -6.5
constraints before the lifted case
C: A, and estimates from the rules     27.0        50.6 (34.7)      +11.2 / +10.1  -6.7 / -7.4
D: A, and ECO setup margin 25 ps       43.8        47.5 (43.2)      +28.0 / +10.1  +5.9 / +4.3
E: A, and setup margin 15 ps in        57.1        45.9 (38.4)      +13.3 / +10.1  +6.6 / +4.3
placement, tree and routing repair
F: C and D (the flow of ``e782a80``)   27.0        50.6 (34.7)      +24.7 / +10.1  +6.4 / +5.7
=====================================  ==========  ===============  =============  ===============

Trial B tested whether the slew repair with the scan enable's case lifted (design review
R5-6) had cost the top its margin, since the layout of ``c263244`` before that change
had read +32.6 ps at its ECO stage. Running the repair first under the level's constraints and then
once more with the case lifted gave the partition exactly its frozen layout, but the top
came out no better, so the flow keeps one repair with the case lifted. A trial that kept
the case and only let the repair buffer the scan enable's port nets left the partition's
scan-enable pins at 407 ps against 320 ps and was not taken further. The router's own
repair of a routed tree was tried three times. On trial A's
final database its rounds narrowed the skew by its own measure from 82.7 to 74.7 ps but
took setup from +0.2 to -5.5 ps and hold from +1.5 to -3.6 ps, and were undone. In trial
B's ECO stage its round was not kept. On the final database of the trial that kept the
case it kept two rounds, 102.1 to 88.2 ps, and took hold from -11.5 to -32.9 ps. Trial C with the partition's estimates from the rules as well changed
the partition and left the top's ECO stage at -32.3 ps, so the partition keeps its
estimates.

Trials D and E meet the what-if aim with the same tree, and trial F with the better tree.
In trial F the late end of the spread is 99 registers of the error log's event fields,
517 ps at SS against a 99th percentile of 504 ps. Their gated subtree runs from the gate
at (312, 182) um down to a buffer at (263, 135) and back up 181 um of M6 and M7 to a
leaf at (290, 212); no trial mended that subtree. The flow of ``e782a80`` rebuilds trial
F exactly at 8 threads (the same checksums of the ECO stage's DEF and netlist).

A detour left by the ECO's mend
-------------------------------

A build of record started at ``e782a80`` was stopped before its sign-off runs, because
a run of sign-off's slack and electrical checks on the same top, built in the main
checkout, failed::

    FAIL  electrical   7 of 13 items passed, 594 s
            fail slew/func/SS: 2 pins over; worst rebuffer17617/A 0.4451 ns (at most 0.32), rebuffer34843/A 0.4153 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 595 s

Both nets were made by the ECO stage's mend after the hold route (R5-7): a BUFx2 placed
30 um from its load got 170 um of route round the congestion in the spine, and
the stage timed nothing after that route (483 and 448 ps by the router's extraction).
The mend now repeats while a slew, load or setup miss remains, up to four rounds, and
the stage stops if one is left. In this top the second round resized and buffered four
cells and left none::

    eco: mend changed or moved 17 cells, 14 nets to route
    eco: after the mend route of round 1, 2 slew or load misses and 0 path groups under 0
    eco: mend2 changed or moved 4 cells, 4 nets to route
    eco: after the mend route of round 2, 0 slew or load misses and 0 path groups under 0

The ECO stage then reads +24.7 / +10.1 ps by the router, and the what-if +6.4 ps alone
and +5.7 ps flat. The kit-update ECO takes the same loop.

The build of record at ``a8163d4``
----------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran at ``a8163d4`` in a
fresh clone with an empty build folder, after CI's install steps and with an empty
HOME, on 25 December 2026 from 17:28 to 19:19 UTC, and make ended with exit status
0. A first start of the same build was ended by a stop of the machine and left nothing.
Both levels rebuilt the databases that ``signoff/frozen/`` named at that commit, and all
four configurations read ``SIGNOFF PASS``::

    SIGNOFF PASS wcb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_partition_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wcb_top_kit: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==============  ===============  ==============
figure (sign-off)               ``52f6fd2``     ``a8163d4``      release 1.1
==============================  ==============  ===============  ==============
top setup / hold, installed     +43.5 / +4.1    +41.0 / +7.1     +29.6 / +8.0
top setup / hold, updated       +34.1 / +6.7    +38.3 / +8.9     +38.0 / +8.7
top clock skew, installed       59.7            50.1             35.2
top clock skew, updated         60.3            50.9             37.4
port window at SS, installed    36.1            16.2             17.9
clock slew at TT, installed     40.4            44.6             38.0
top's placed cells              95,106          90,913           94,139
top's own power (TT)            33.55 mW        34.05 mW         35.70 mW
==============================  ==============  ===============  ==============

Slack and skew are in ps. The top's lines, branches and mutants came to 100%, 99.0%
(``rtl/wcb_error_log.sv`` lines 83 and 84 not taken), 29 of 30 and 19 of 20; the
partition's to 100%, 100%, 30 of 30 and 20 of 20. The top's survivors are mutant 20,
the ring bridge's ``core_data`` reset condition (design review R3-5), and mutant 108,
the idle-count clear of one entry of ``u_part5.u_bank1`` (R5-10). The own checks
passed on both kits with two rows open: the write latency (355 of 1,633 rounds above 10
cycles) and the clock skew. Flat timing read +24.7 ps of setup at SS and +9.0 ps of hold
at FF, the what-if +6.4 ps for the top alone and +5.7 ps flat, and the router's kit
update ECO of the top +20.6 / +10.6 ps.

The skew was 50.1 ps where the trials had foretold 42 to 44. Sign-off's arrivals at SS
(its timing folder of the top, func mode) put the early end at ``u_picker.credit`` at
434.3 ps, with the 1st percentile at 436.3 ps, and the late end at 99 registers of the
error log's ``event_row`` and ``event_syndrome`` at 480.1 to 482.6 ps, against a 99th
percentile of 468.6 ps. The error log's one clock gate clocks 256 registers from x = 42
to 571 um, and the tree builder gave it a subtree of five levels that runs back across
the spine: a BUFx12f at (263.2, 134.6) um drives 181 um of wire to loads at x = 295 to
317 um. At the tree stage those registers were inside the spread (481 to 493 ps against
466 to 499 ps by the estimates); routing put them at 488 to 518 ps.

Splitting wide clock gates
--------------------------

Four trials took the layout of ``a8163d4`` from its placement, each with one change.
Spread is the ``clk`` registers' routed arrivals at SS by the router's extraction,
which read 50.6 ps where sign-off read 50.1 ps for the build at ``a8163d4``.

=========================================  ==============  =============  ===============
trial                                      spread (ps)     ECO stage      what-if, alone
                                           (p1 to p99)     setup / hold   / flat (ps)
=========================================  ==============  =============  ===============
build at ``a8163d4``                       50.6 (34.7)     +24.7 / +10.1  +6.4 / +5.7
G: the tree builder's gate copies          tree unchanged  --             --
H: gates over 150 um split                 49.6 (38.5)     +25.0 / +8.6   --
I: gates over 300 um split                 39.9 (26.5)     +23.2 / +10.1  +1.4 / +0.9
J: I, and ECO setup margin 30 ps           40.2 (26.7)     +30.1 / +10.1  +11.8 / +11.8
=========================================  ==============  =============  ===============

Trial G gave the tree builder leave to copy clock gates; it
made no copy, and the tree stage's database had the checksum of the build's. Trials H to
J split a gate whose registers span more than a set length into copies on the same
clock, enable and test enable, one for each group of registers along the longer side,
each at its group's centre. At 150 um four gates were split (the error log's in four,
the intake's in two, read-out spine slices 4 and 5 in three and two); the tree stage
read 31.0 ps of skew, and after routing the late end moved to the picker's slice
registers without narrowing. At 300 um only the error log's gate and spine slice 4's
were split, each in two, and the routed spread fell by 10.7 ps. The late end was then the
picker's slice registers and ``u_config_sync.cfg_inj_arm``, which the tree reaches
through a chain of single-load balance buffers (498 to 507 ps), and the early end the
error log and the intake (467 to 472 ps). Trial I's ECO stage kept 23.2 ps of its 25 ps
setup margin, and the what-if kept only +1.4 ps; with 30 ps (trial J) the what-if reads
+11.8 ps. The flow of ``3220be4`` is trial J, and rebuilds its ECO stage's DEF and
netlist exactly at 8 threads.

The build at ``3220be4``
------------------------

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran at ``3220be4`` in a
fresh clone with an empty build folder, after CI's install steps and with an empty
HOME, on 25 December 2026 from 19:20 to 21:12 UTC. The partition's database was that of
the build of record; the top's ECO stage matched the checksums of that commit and trial
J. All four configurations read ``SIGNOFF PASS``::

    SIGNOFF PASS wcb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_partition_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wcb_top_kit: 30 passed; not applicable: antenna, rebuilt, faults, record

but make ended with exit status 2. The project's own proof of the routed top (``make
equiv-top``) ended without an answer: it read the latch of each clock gate as a
register, named the two gate copies (``u_error_log.u_gate.u_icg_split1`` and
``u_read_port.g_part[4].u_spine_gate.u_icg_split1``) as registers with no partner in
the RTL, found no difference at the ports, and asked for the reset to be named. The same
job on the same netlist ended without an answer, in about 9 minutes each, with gate
copies allowed for paired registers, with library clock gates read as enables (alone and
with the copies allowed), and with two settle ticks. With the reset named instead
(``rst_n`` and ``ring_rst_n`` at 0 for two ticks) the search had not ended after 28
minutes and was stopped. A check
that cannot decide fails, so the split was taken back (``587be36``), the figures that
this build's sign-off runs wrote into ``runs/signoff.csv`` were not committed, and the
build of record stays that of ``a8163d4``. Sign-off's own equivalence and rtl checks had passed
on this netlist. The installed kit's other own checks of this build passed with the two
rows of ``signoff/pending`` open; the updated kit's did not run after the stop::

    write-latency: OPEN (355 of 1633 above 10 cycles, listed in signoff/pending as write-latency.top.full_row)
    what-if: PASS (18)
    top        clock skew                          46.1 ps                                                 <= 30 ps (layout setting)  open targets.top.clock_skew
    targets: OPEN (1 of 20 open, listed in signoff/pending)

==================================  ==============  ==============  ==============
figure                              ``52f6fd2``     ``a8163d4``     ``3220be4``
==================================  ==============  ==============  ==============
top setup / hold, installed         +43.5 / +4.1    +41.0 / +7.1    +40.7 / +7.4
top setup / hold, updated           +34.1 / +6.7    +38.3 / +8.9    +54.3 / +8.5
top clock skew, installed           59.7            50.1            46.1
top clock skew, updated             60.3            50.9            45.6
port window at SS, installed        36.1            16.2            16.9
clock slew at TT, installed         40.4            44.6            48.2
flat func setup / hold (o)          +12.5 / +2.4    +24.7 / +9.0    +30.1 / +9.0
what-if alone / flat (o)            -19.6 / -21.1   +6.4 / +5.7     +11.8 / +11.8
top's placed cells                  95,106          90,913          91,737
top's own power (TT)                33.55 mW        34.05 mW        34.35 mW
top's SLVT share (o)                4.5%            6.5%            5.6%
==================================  ==============  ==============  ==============

Slack and skew are in ps, from sign-off unless (o) marks the own checks; release 1.1 read
a skew of 35.2 and 37.4 ps and a what-if of +2.7 and -2.8 ps. In the build of record at
``a8163d4`` the what-if is met with more margin than in release 1.1, the hold slack is
back near release 1.1's +8.0 ps, and the port window is less than half that of
``52f6fd2``; the skew stays above release 1.1's. In the build at ``3220be4`` sign-off's
arrivals at SS ran from the error log's registers at 435.1 ps (1st percentile 438.2 ps)
to six of ``u_config_sync.cfg_inj_arm`` at 481.3 ps (99th percentile 468.3 ps), which
the tree reaches through a chain of single-load balance buffers that the tree builder
set by its estimates, and the clock slew at TT rose to 48.2 ps against the limit of 60
ps. Three attempts on this layout stand behind the open skew row: no early clock gate
step with estimates from the extraction rules (59.7 to 50.1 ps, kept), the router's
repair of the routed tree (three times, each undone or losing hold), and the split of
wide clock gates (50.1 to 46.1 ps, taken back for its undecided proof).

Coverage and mutants at ``3220be4`` came out as in the build of record, on the same RTL
and benches: at the top lines 100%, branches 99.0%, 29 of 30 and 19 of 20 mutants, with
mutants 20 and 108 surviving; in the partition all caught.

Not run or not checked
----------------------

The trials were timed by the router's extraction and the own what-if timing, not by
sign-off; only the two builds ran sign-off. No release was cut, so the release bars were
not run on the depth-8 design. The updated kit's own checks of the build at ``3220be4``
did not run, since make stopped at the installed kit's equivalence proof. Whether the
split gates' proof can be decided, for example with a reset named in the proof, and the
balance buffers above ``u_config_sync``, were not taken further; a further attempt would
start there.
