Kit update by ECO on the frozen databases
=========================================

The library group's update bans ``XOR2xp5``, ``XNOR2xp5`` and ``MAJIxp5`` in all three
flavours and raises the wire capacitance of M2 to M4 by 10%. ``scripts/derive_kit.py``
writes the updated kit into the build folder: Liberty and cell LEF without the nine
cells, the flow's layer RC and the extraction rules with M2 to M4 capacitance times 1.1,
and links to every unchanged file. ``make test-kit`` compares it with the installed kit
and fails on a copy that keeps ``XOR2xp5_ASAP7_75t_R`` (10 of 15 checks pass there).

Both levels then took the update by the ``kit_eco`` stage on their frozen databases, the
partition's final and the top's ECO database of "Closure of both levels on the installed
kit", with 8 threads (about 5 minutes for both). The stage first compares the database's
DEF and netlist with ``signoff/frozen/`` and stops on any difference; a changed digit of
a checksum, a line added to the netlist, a checksum file without the netlist and a
partition abstract of another outline each stopped it once.

Banned cells
------------

=======================  ============  ============
cell                     partition     top
=======================  ============  ============
XOR2xp5, R / L / SL      151 / 31 / 0  26 / 20 / 27
XNOR2xp5, R / L / SL     338 / 54 / 0  67 / 34 / 32
MAJIxp5, R / L / SL      0 / 0 / 0     6 / 17 / 21
total                    574           250
=======================  ============  ============

Each banned cell became the smallest allowed cell of its function at its own threshold.
In this kit ``XOR2x2`` and ``XNOR2x2`` are narrower than the x1 cells (0.160 against
0.175 um2), so they are the smallest. ``MAJIxp5`` has no inverting twin, and
``AOI222xp33`` with A1 = A, A2 = B, B1 = B, B2 = C, C1 = A and C2 = C computes the
inverted majority in one cell with no new net, so it takes the place of each.

Timing
------

The stage extracts with the updated rules before and after the swaps, and repairs setup
and hold at SS and FF with allowed cells only, placing and routing only the cells and
nets that changed. Slack in ps:

============  ==========  ==========  ==========  ==========  ============  ==============
level         before      swapped     repaired    hold FF     cells         routed again
============  ==========  ==========  ==========  ==========  ============  ==============
partition     +42.6       +31.4       +31.3       +11.4       29,824        1,363 nets
top           -0.4        -38.2       +9.3        +10.1       165,931       657 + 71 nets
============  ==========  ==========  ==========  ==========  ============  ==============

The paths through the banned cells are untimed in the first column, since the updated
Liberty has no banned cell. The partition needed no repair. At the top the repair resized
71 cells (37 of them to another threshold) and added 7 hold buffers, and it reported that
it could not keep the 10 ps that the stage aims at (RSZ-0062). The SLVT share is 4.1% of
all cells at the top and 1.0% in the partition. The cell counts include taps. A first
run on the top's database before its threshold recovery reached +7.0 ps.

Sign-off of the updated kit
---------------------------

The sign-off configurations of the updated kit (``signoff/wcb_*_kit.toml``) take the
updated Liberty and extraction rules in their corners and the updated LEF as platform.
Sign-off reads the frozen database with that LEF to compare it, and the frozen database
holds the banned cells, so the banned cells' abstracts (``scripts/banned_lef.py``) are
read beside it; their Liberty stays out, so a banned cell left in a layout has no timing
and fails. The first run failed because the synthesized netlist, which holds the banned
cells, had no Liberty::

    fail mapped: 6 cell types with no Liberty and no [[macro]] entry: XNOR2xp5_ASAP7_75t_L, ...
    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
      referenced (XOR2xp5_ASAP7_75t_R) for instance (_22221_)

Nothing is resynthesized, so the ECO's netlist now stands as the netlist of record, and
the frozen check keeps ports, clock tree, pins, pin order and outline. It does not keep
the logic, which counted each swapped cell as removed (2,631 changes) once the banned
cells had no Liberty; rtl and the project's own proofs compare the ECO netlists with the
RTL instead (``make equiv-partition``, ``make equiv-top``).

Results
-------

The partition on the updated kit: ``SIGNOFF PASS``, 29 checks, setup +53.4 ps, hold
+10.7 ps, IR drop 0.24%. The top: 29 checks passed, setup +15.3 ps, hold +9.7 ps, and ir
failed with the same figures as on the installed kit::

    fail drop/VDD: 2.9956 % (at most 1.5), 21 mV at u_part4 (80.082, 43.392)
    fail drop/VSS: 3.3261 % (at most 1.5), 23.3 mV at u_part2 (389.394, 267.096)

The configuration has its own name, ``wcb_top_kit``, and its pending row was added while
the run was going; the item is the tool item of the installed kit's top. Sign-off's frozen
check counted 317 resized cells, 7 added, 168 moved and 1,363 nets routed again at the top.

The project's own checks on the ECO databases passed: no banned cell in either level's
netlist or DEF (the same check failed on the installed netlists), the equivalence proofs of
both levels' ECO netlists against the RTL, scan shift through all chains, the four-state
run with the partition's ECO netlist, flat timing of the top with the eight ECO partitions
under the new rules (func at SS +9.3 ps, hold at FF +6.0 ps, shift met), and the top's own
IR drop (0.23% VDD, 0.24% VSS). ``make targets`` on these reports passes SLVT (1.0% and
4.5%), outlines, channels and utilization, and fails the IR sum (the tool item) and clock
skew against the tree builder's aims (34.4 ps against 25 in the partition, 39.7 ps against
30 at the top). ``make handoff`` wrote both folders of views with their manifests.
