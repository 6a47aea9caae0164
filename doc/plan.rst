==========================
Mahanadi-WCB specification
==========================

Mahanadi-WCB is the shared-memory store buffer of one GPU shader core. It
takes one warp store per cycle from the load/store unit, splits it into rounds
of at most one row per bank, merges the rounds into combining buffers and
writes whole rows into sixteen SEC-DED protected banks. A read port returns
corrected rows, merged with any bytes still waiting in the buffers, to the
gather unit. A register ring on its own clock carries configuration and error
counts. The GPU has twelve shader cores and one block in each.

The clock follows from bandwidth. Compute kernels need 115 GB/s of stores per
core, and a unit-stride warp of 32 words is 128 bytes, so one warp a cycle at
900 MHz gives 115 GB/s. The block is built in ASAP7 as a top level,
``wcb_top``, holding eight hardened copies of one partition,
``wcb_partition``.

What is seen at the ports and registers, with every rule that verification
needs, is in the interface specification. This document explains how the
block is built and placed.


Address map
===========

A lane's 13-bit word address ``a`` selects half ``a[0]``, bank ``a[4:1]`` and
row ``a[12:5]``. A row is 8 bytes and a half-row one 32-bit word, so each bank
holds 256 rows of 8 bytes and the 16 banks hold 32 KB. Partition p holds banks
2p and 2p+1. We put the bank in the low address bits so that a unit-stride
warp aligned to 32 words writes exactly one full row in every bank, which is
the case the throughput target is about. Byte placement within the row is
given in the interface specification, section Addresses and bytes.


Levels and sizes
================

===========  =================  ======  =============================  ============================================
Level        Module             Copies  Planned cells                  Macros
===========  =================  ======  =============================  ============================================
top          ``wcb_top``        1       39,300 of its own              8 partitions
partition    ``wcb_partition``  8       16,600 each, at depth 8        2 ``fakeram_256x64``, 2 ``fakeram7_256x32``
===========  =================  ======  =============================  ============================================

Both figures are synthesized cells (section Planned sizes from the first
synthesis). The synthesis of this build gives 16,656 cells for the partition,
with 4,211 flops and 163 clock gates, and 39,643 for the top's own logic. The
block has 32 SRAMs. The top saves flops by leaving lane data in the skid head
instead of copying it into the intake register.

The sizing parameter is ``COMBINE_DEPTH``, the combining entries per bank.
The requirements plan 8 and accept 4 to 16, and the build uses 8, which meets
every figure stated in these documents and keeps one credit spare over the
7-cycle credit loop (section Credit loop). The depth sets most of the
partition's area. An entry has 98 flops, so at depth 8 the combining buffers
of a partition hold 1,578 of its 4,211 flops.

Neither level is padded or cut to meet an estimate. The first synthesis sets
the planned size of both levels.

Planned sizes from the first synthesis
--------------------------------------

The figures come from the first synthesis, recorded in runs/ as "First
synthesis of both levels", and from a trial of the partition at other depths
that followed it.

Before synthesis we estimated 22,000 cells for the partition and 12,000 for
the top's own logic, about 188,000 in all. A tally of the top's registers
(store port and skid 3,200, intake up to 2,600, round register up to 2,300,
read path 2,400, ring 300) and of the intake's 496 lane-pair comparators gave
20,000 to 25,000 for the top.

===========  ============  ===================================================
Depth        Partition     Note
===========  ============  ===================================================
8            16,587        first synthesis, 4,208 flops, the value of the build
12           19,861
15           22,128        nearest the estimate of 22,000
16           22,986        the top of the range
===========  ============  ===================================================

At depth 8 the partition came to 75% of its estimate. The estimate was too
high, and logic added only to reach a size is outside the requirements, so
the build takes the planned depth of 8. The partition's planned size is
therefore 16,600 cells, the first synthesis at depth 8.

The top synthesized to 39,296 cells of its own, with 10,343 flops. Its flops
match the register tally, but its logic does not. A run that kept the top's
modules apart put the intake at about 14,900 cells (the pair matrices and the
distinct-row counts), the picker at about 12,500 (grant, round contents and
credits), the store port at about 7,300 and the read port at about 5,000. The
tally counted registers and comparators and left out the rest of the
combinational logic, which is most of the intake and the picker. The top's
planned size is therefore 39,300 cells, and the whole block comes to
171,992 cells (8 x 16,587 + 39,296).

The estimate of 12,000 left out the top's registers (10,378 after the RTL
freeze), which alone come close to it. The size limits are 78,000 cells for
the top, twice its planned 39,000, and 44,000 for the partition, twice the
estimate of 22,000. The first attempts to bring the top under the earlier
limit of 36,000 without cutting function are recorded in runs/ ("Area and timing of the top's store path").


Write path
==========

===========  ====================  ==================================================================
Edge         Where                 Work
===========  ====================  ==================================================================
0            top, west edge        store port register, two-entry skid so that ``st_ready`` is a register
1            top                   intake: decode, pending mask, same-bank and same-row matrices for
                                   the 496 lane pairs, round count
2            top, spine centre     round picker, pending mask update, round register
3            partition             round input register
4            partition             four lane selects, one per local bank and half, highest lane wins
5            partition             combining buffer merge or allocate
6            partition             drain choice, merge with read-modify-write data, Hsiao encode
7            partition             SRAM write
===========  ====================  ==================================================================

Edges count from the one that accepts the warp. A full-row round of a
single-round warp through an idle bank is written at edge 7, inside the
requirement of 10.

Round picker
------------

The picker holds one warp. Per bank, the lowest pending lane wins, and every
pending lane of that warp in the same row and bank goes with it. The pair
matrices from the intake make this cheap. With the same-row matrix
registered, the grant of a lane is two 32-input AND-OR levels over the pending
mask and the bank's registered credit bit. The pending-mask update closes the
loop in the same cycle because each round depends on the last. The loop is
about 1,200 ps at SS in RVT against 1,081 ps after setup uncertainty, so it is
built from LVT and SLVT cells.

A warp retires when its pending mask is empty. The retire signal loads the
next warp and fans out to about 3,000 register enables across 290 um, so it
cannot come from the grant. It comes from the round count that the intake
computes (the most distinct rows in any bank) and from the registered credit
state. ``st_ready`` falls while the warp in the picker has more than one
round left.

Write latency terms
-------------------

The base of 7 edges grows only by what the requirements and the bank's port
rules put ahead of a round. The bound is stated once, in the interface
specification, section Write latency. Each term has one cause:

* ``j - 1``, because a warp with k rows in a bank takes k picker cycles, so
  no fixed bound from acceptance can hold for k above 4.
* ``R_earlier``, because warps already taken wait while the picker works
  through an earlier multi-round warp. A warp taken one edge after an 8-round
  warp is written 14 cycles after acceptance.
* ``W_credit``, because a round to a bank whose entries are all allocated
  waits at the picker for a drain.
* ``D_capture``, because a round that merges at its entry's capture edge is
  not in that write. Only its bytes stay valid after the write edge, and the
  entry cannot be captured again at that edge, so it is written one cycle
  later than it would be into an open entry. Back-to-back full rows to the
  same row meet this on every second round.
* ``D_rmw``, because an entry that a round fills during its read-modify-write
  still waits for the read data and is written by the read-modify-write, up
  to 3 cycles later than a full entry. We kept this rather than abort the
  read-modify-write (combining protocol, section Decisions).
* ``N_reads``, because read-port reads go ahead of every write, one cycle per
  read.
* ``N_rmw``, because a read-modify-write's write goes ahead of full entries so
  that full rows cannot starve it. At most one is in flight, and none starts
  while a full entry waits.
* ``N_lower``, because the lowest-numbered full entry is written first. It
  costs nothing unless reads or a read-modify-write have held the port, and
  then an entry that became full later can go first.

The bank terms are exact, and the picker terms bound the picker's issue edge.
The write-latency check recomputes each term from the testbench's record and
holds every full-row write to its bound, and separately holds rounds with
every term at 0 to exactly 7.


Credit loop
===========

The picker holds one credit per combining entry of each bank, and a round
takes one in each bank it writes. The partition returns one credit for each
round that does not allocate an entry and one for each entry that becomes
free, on ``crd_return``. A write that leaves its entry allocated returns
nothing. This accounting keeps the sum of credits, rounds and returns in
flight and allocated entries equal to ``COMBINE_DEPTH`` at every edge, which
both an RTL assertion and the testbench check.

For a full-row stream into one bank, a credit is taken at edge 2, the entry is
allocated at edge 5 and freed by the write at edge 7, where the return is
registered. The top counts it at edge 8 into the registered credit bit that
the grant uses at edge 9. The same credit is therefore used once every 7
cycles, and streaming one round a cycle needs 7 credits a bank. With D
credits a bank streams min(1, D/7) rounds a cycle. A depth of 6 caps the
block at 6/7 of 128, about 110 bytes a cycle. A depth of 7 just reaches 128
bytes with no slack, and 8 leaves one credit spare to absorb a write that a
read has delayed. ``COMBINE_DEPTH`` is therefore at least 8, and no register
may be added to the loop without raising it by one. The build uses 8, so one
credit is spare. The workload run measures the result as
``store_bytes_per_cycle``.


Combining buffer and bank port
==============================

Each entry holds a row number, 64 data bits, 8 byte-valid bits, 8
merged-since-capture bits, an idle counter and a state (free, open or
draining). A round looks its row up by row number, merges into the entry of
that row if there is one, and otherwise allocates a free entry, which the
credit guarantees.

Each cycle the bank's single SRAM port does one of three things, in this
priority:

1. a read-port read,
2. a write, the write half of a read-modify-write first and then the
   lowest-numbered full entry,
3. the read half of a read-modify-write.

The port is granted one edge ahead, the scheme that the combining protocol
was checked with. In the cycle before edge t the bank decides what the port
does at t + 1 and loads the matching register at t. The decision reads
``rq_valid`` from the partition's pin in the same cycle, so a write register
is loaded only when the port will be its own at the next edge, and a captured
write never waits. The cost is one input path that does not end at the
partition's input register (section Clock tree).

At most one read-modify-write is in flight per bank, from the edge that loads
its address to its write edge. It reads at a, registers the word at a + 1,
holds the corrected word at a + 2 and is captured at a + 3 at the earliest.
A full entry is written directly. A partial entry drains by read-modify-write
when the bank's free entries fall to the drain threshold or when it has had
no merge for 16 cycles. Due entries take turns, starting after the entry that
started last, so one entry that keeps merging cannot hold off the others. An
entry that fills during its read-modify-write still waits for the read data.
The row and its check byte are read, corrected, laid under the entry's bytes,
encoded and written. A read-modify-write always corrects. When its read is
uncorrectable and the entry does not hold all 8 bytes, the row is written with
check bits 0 and 1 inverted, so later reads still report it uncorrectable, and
the event is reported.

Rounds that reach a draining entry keep merging and set the merged bits of
their bytes. The write data are captured from the entry one cycle before the
write edge, which clears the merged bits. At the write edge the entry frees if
no merged bit is set, and otherwise stays open with only the merged bytes
valid. Without these bits a round that merges between capture and write is
lost.

Reads win every cycle, so a gather unit that reads a bank every cycle stalls
that bank's drains and, once its credits are gone, the store port. These rules,
the read lookup and the credit returns are the block's ordering protocol. They
are model-checked in Murphi, in a bank pipeline model and a message model, at
one bank with the fewest entries and rows at which rounds, reads and drains
collide.


Read path
=========

======  ====================  =============================================================
Edge    Where                 Work
======  ====================  =============================================================
0       top, east edge        request register
1       top, spine centre     repeater register
2       partition             request register, drives the SRAM address, looks up the buffer
3       partition             SRAM read, entry data and valid bytes captured
4       partition             read data and syndrome registered
5       partition             correction, merge with the captured entry bytes
6       partition             response register
7       top, spine centre     repeater register
8       top, east edge        output register
======  ====================  =============================================================

The latency is 8 cycles for every read, inside the requirement of 10. The
spine repeaters can go if placed timing allows, and the interface
specification then states the shorter latency.

The read looks up the combining buffer in the cycle in which it drives the
SRAM address, and carries the entry's data and valid bytes to the merge. An
entry leaves only at its own write edge, and the read owns the port at its
read edge, so the read returns exactly the rounds merged before its SRAM read.
Inside the block this rule is exact. A read taken at edge a sees the rounds
that the picker issued at edge a-1 or earlier and no others. At the ports
the picker edge is hidden, which is why the interface specification gives
the visibility rules and the ``st_idle`` output instead.

The SRAM's read data are valid only in the cycle after a read with ``ce_in``
high, because the kit's model drives X otherwise, so they are registered
then.


ECC
===

The code is the balanced Hsiao (72,64) code of "SECDED and Hsiao Codes",
section "Choosing the Columns", with the column order given in the interface
specification, section ECC. Each check bit covers 26 data bits. Data go to the
256x64 macro and the check byte to bits 7:0 of the 256x32, the narrowest
macro at that depth, whose bits 31:8 are written 0 and not read. The encoder
sits in the drain stage. One decoder per bank serves both the read port and
read-modify-write reads.

The kit's SRAM models OR each write into the old row, so every simulation uses
the project's own models of both macros. They overwrite, keep the kit's
read-during-write and ``ce_in`` behaviour, start with pseudo-random contents,
and are named as the macros' models in sign-off. Random start contents are
what real SRAM gives at power-up, and they are why the block has a clear
sequence.


Clocks, resets and modes
========================

=============  ============  ========================  ================================
Clock          Port          Period                    Used by
=============  ============  ========================  ================================
``clk``        ``clk``       1.111 ns (900 MHz)        everything but the ring node
``ring_clk``   ``ring_clk``  10 ns, asynchronous       ring node and ring registers
=============  ============  ========================  ================================

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10 ns. Setup is timed at SS (0.63 V, 100 C) with 30 ps of
uncertainty and hold at SS and FF with 10 ps.

Resets
------

``rst_n`` goes into a two-flop synchronizer with asynchronous assertion
(``rst_sync_n``) and then through two more plain flops (``core_rst_n``).
``core_rst_n`` drives every synchronous reset in the top. The spine register
that gives the partitions their ``rst_n`` takes the first of the two plain
flops, and each partition registers it again at its input, so a partition's
registers leave reset on the same edge as the top's. The input register also
keeps the long spine wire off the partition's 4,000 reset endpoints.
``rst_sync_n`` reaches only the AND that forces each ready output low and the
first plain flop. Each ready output is its ready register ANDed with
``rst_sync_n``, and the ready registers are cleared by ``core_rst_n``. The store and read ports take
transfers on their ready registers, and ``core_rst_n`` flushes what they take
in the first edges of the reset. The ring domain is built the same way from
``ring_rst_n``, and the ring node stops taking packets, moving packets to
``ring_out`` and starting core accesses on the first plain flop
(``ring_rst_early_n``), one edge before its own reset clears its buffer,
``ring_out_valid`` and its registers. No other register takes a
synchronizer's output, because that output falls asynchronously and a register
that took it through logic could see it change inside its setup and hold
window.

We added the two plain flops because a reset asserted asynchronously can leave
the synchronizer's output metastable for a cycle. Fed straight to synchronous
resets and to the partitions' copy, that could corrupt a bank write. Ready
outputs fall at once, so a ready never stays high through the first edge of a
reset, and they stay low until the synchronous reset has ended everywhere.
The path from each reset port to its ready port gets a bounded
``set_max_delay`` with its reason. Every other register has a synchronous
reset or none, because ASAP7's scan flops have no reset pin.

Crossings
---------

CONTROL and INJECT live in the ring domain and reach the core through
two-flop synchronizers, as quasi-static values. An arm is a request level that
the ring node holds until the core's acknowledge comes back through a
synchronizer. The core turns the rising edge of the synchronized request into
a one-cycle pulse, one stage behind the fields, so the fields are settled when
the pulse arrives. A ring reset only lowers the request, so it never arms a
bank. Two arms closer together than the acknowledge's round trip merge into
one (interface specification, section Error injection).

Core-domain registers (CLEAR and the counts) are reached by a request and
acknowledge toggle pair through synchronizers. The core side captures the
register value at the edge at which it sees the request, or 0 while the core
is in reset, and holds it until the next request. It keeps answering during a
core reset, so the ring never waits on a core that is in reset. The ring node
has a two-entry input buffer and takes one more packet while its head waits
for the core.

Synchronizers, reset synchronizers, clock gates and the macros sit behind
wrappers (``wcb_sync``, ``wcb_reset_sync``, ``wcb_clock_gate``,
``wcb_sram_data``, ``wcb_sram_check``).


Floorplan
=========

Partition
---------

The partition is a 2:1 rectangle of 135.00 by 67.50 um at 48% starting
utilization. The size comes from the synthesized cells and the macros:

=====================================  ============  ==========
Item                                   Count         Area (um2)
=====================================  ============  ==========
standard cells of the synthesis        16,656        2,267
``fakeram_256x64``, 16.72 x 42 um      2             1,404
``fakeram7_256x32``, 8.36 x 42 um      2             702
total                                                4,374
at 48% utilization                                   9,112
=====================================  ============  ==========

The outline is the 2:1 rectangle of whole 0.27 um rows nearest that area,
250 rows high, and 135.00 by 67.50 um is 9,112.5 um2. The flops are swapped
for larger scan flops after the floorplan, so the utilization rises in
layout.

The south edge, in the partition's own frame, faces the spine and carries
every port but the test ports, which sit on the west edge. Counting from the
port table of the interface specification:

========================================  ====
South edge pins                           Pins
========================================  ====
round (rnd_valid, sel, row, data, mask)   1297
read request and response                 152
error events                              36
configuration                             23
credits                                   4
clk, rst_n                                2
total                                     1514
========================================  ====

A horizontal edge takes pins on vertical layers. M3 has a 36 nm pitch and M5
48 nm, so the 135 um edge has 3,750 M3 tracks and 2,812 M5 tracks. At
two-track spacing that gives 1,875 and 1,406 slots, 3,281 in all, and the
1,514 pins use 46% of them. M5 alone could not hold them. The round bus is
spread along the whole edge in lane order, with both layers interleaved, and
the read, event and credit pins of local bank 0 sit among them in the west
half and those of bank 1 in the east half. The nine test pins go on M4 on the
west edge.

Above the pin band lies a band of input registers, then the four lane selects
(bank 0 on the west half, bank 1 on the east), then the combining buffers,
codecs and bank control. The macros stand along the north edge at the core
boundary, about 1.1 um inside the die, bank 0's pair in the north-west corner and bank 1's in the
north-east. The fakeram pins are on the left edge on M4, so bank 1's macros
are placed in R0 and bank 0's in MY, which keeps the pins horizontal and turns
each pin edge towards the centre. From the west edge:

==============================  ==============  ============
Object                          x (um)          Note
==============================  ==============  ============
``fakeram7_256x32``, bank 0     1.1 to 9.4      MY
pin channel                     9.4 to 14.4     5 um
``fakeram_256x64``, bank 0      14.4 to 31.1    MY
pin channel                     31.1 to 36.1    5 um
logic                           36.1 to 98.8    62.7 um wide
pin channel                     98.8 to 103.8   5 um
``fakeram_256x64``, bank 1      103.8 to 120.5  R0
pin channel                     120.5 to 125.6  5 um
``fakeram7_256x32``, bank 1     125.6 to 133.9  R0
==============================  ==============  ============

All four macros span y = 24.4 to 66.4 um, leaving a 24.4 um band along the
south edge for the pin registers and lane selects. The data macro, with 139 signal
pins, faces the open logic area, and the check macro, with 75, faces the back
of the data macro across its own channel. The 5 um channels hold pin access
and the hold buffers, about 35 ps of padding on each SRAM input. Signals use
M1 to M6.

Top
---

The top is a 2:1 rectangle of 580.01 by 289.98 um. ``u_part0`` to ``u_part3``
stand west to east above the spine in R0, and ``u_part4`` to ``u_part7``
below it in MX, so every partition's port edge faces the spine.

=============================================  ===============================
Dimension                                      Derivation
=============================================  ===============================
width 580.01 um                                8 + 4 x 135 + 3 x 8 + 8, on the site grid
height 289.98 um                               half the width, on the row grid
channels between partitions 6.696 um           one column pitch of 141.696 um, which is
                                               135 + 8 taken down to a step of 1.728 um
spine 136.1 um                                 what the 2:1 shape leaves, y = 75.5 to 211.6 um
=============================================  ===============================

The 8 um margins at the west and east edges hold the store and read pin
stubs and their buffers. The store registers sit at the west edge, the intake
between them and the centre, the picker and round register at the centre, the
read registers at the east edge, and the ring node under the north-centre
channel. The top's own cells, about 6,600 um2 at the first synthesis (10,343
flops at 0.36 um2 and the rest at about 0.1 um2), fill about 8% of the spine,
so its height is set by wiring, not cells.

The busiest cut is just west of the centre, where the intake's outputs, the
round bus to the western partitions and their read responses cross. About
5,100 wires cross there. The 136.1 um spine has 2,835 M4 tracks and 2,126 M6
tracks, and about a quarter of its 3,780 M2 tracks are free of cell rails and
local wiring, about 5,900 horizontal tracks in all, so the cut is about 86%
full. The first global route of the top measures this before the picker's
place is settled. Signals use up to M7, which also crosses the partitions, and
M8 and M9 carry the power mesh.

======================  ======  ======  ==========================  ==========
Top edge                Pins    Layers  Span                        Slots used
======================  ======  ======  ==========================  ==========
west, store             1,603   M4, M6  the spine's 136.1 um        65%
east, read              1,217   M4, M6  the spine's 136.1 um        49%
north, ring and clocks  104     M7      40 um about the channel     33%
south, test             19      M7      the south-centre channel    31%
======================  ======  ======  ==========================  ==========

The slot counts use two-track spacing as in the partition (M4 48 nm, M6 and
M7 64 nm pitch).


Clock tree
==========

``clk`` enters at the north-centre channel and runs down it to a root at the
spine centre. The top's tree spreads from there along the spine to its
registers and to the eight partition clock pins. Each partition builds its
own tree from its pin at the middle of its south edge, and the top balances
its registers against the partitions' insertion delays, read from their
timing views, so a top register and the partition register it talks to see
the same edge. Boundary paths are register to register with one wire between
them, which keeps the budget at each boundary simple. The exception is
``rq_valid``, which also drives the bank port's grant and the drain registers
behind it in the same cycle, inside the partition's share of the period.

``ring_clk`` has a small tree of its own around the ring node, about 300
sinks. Clock gates sit behind the ``wcb_clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``. They gate the
combining entries, which change only on allocate and merge, and the
valid-qualified pipeline registers.


Power
=====

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add. The partition gets 0.5%, fed at its M6 pins, and the top
1.5%, fed at the bumps. The SRAMs count at 6 mW per ``fakeram_256x64`` and 3.5
mW per ``fakeram7_256x32``, 19 mW per partition and 152 mW for the block.
Logic power comes from the workload run's activity. For the grid we assume
about 30 mW per partition, an estimate.

In the partition, M1 and M2 carry the cell rails, M5 straps run vertically
and M6 straps horizontally across the whole partition, and the M6 straps are
its supply pins. The macros' own supply is on M4 stripes across their full
width, which the M5 straps pick up where they cross them. At the top, M8 and
M9 form the mesh, fed from bump points on M9, and the spine has its own M5 and
M6 straps under it.

The top's grid is laid out for the partitions' current, which sign-off joins to
the grid at the centre of each of a partition's M6 straps. Over each partition
the M7 straps come from the partition's own outline, with VDD over its centre
column and VSS 0.704 um to each side. M8 carries no signals, so its straps
(1.152 um) run straight above every M6 strap of the same rail, 2.16 um apart,
and the upper row sits about 2.8 um lower than the edge margin gives, so that
its straps line up with the mirrored lower row's. M9 straps are 1.402 um wide.
The 1 um wide-metal spacing allows 4.806 um a rail, and the grid takes the
densest pitch above that which divides the partition column pitch of 141.696
um, 4.886 um or 29 pitches to a column, so that a VDD M9 strap stands over
every partition's centre column. A partition's current then rises through a
stack of vias where it enters, and sign-off reads 0.21% (VDD) and 0.42% (VSS)
at the top. The run record "The top's grid over the partitions" gives the
attempts and their figures.


Scan
====

Scan is full. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement. A partition has 4
chains of about 1,050 flops each at depth 8. The top has 8 core chains and
one ring chain. Core chain k runs through partition k's four chains, as the
RTL wires them, and then through the top's own segment k, so it holds about 1,300 top flops and
4,200 partition flops, about 55 us per load at the 100 MHz shift clock. The
ring chain holds the ring-domain flops alone, so no chain crosses clocks.
The layout thus leaves every partition pin on its RTL net and rewires only
the top's scan outputs, which the equivalence proofs leave out in functional
mode.


Vt flavours
===========

Cells come in LVT, RVT and SLVT. RVT is the default, LVT is used where timing
needs it, and SLVT is held to at most 28% of the cells at each level. The
picker loop and the read path's correction are built from LVT and SLVT. Timing
repair picks flavours on the failing paths only, and the share is counted at
each level after repair.


RTL freeze
==========

The RTL is frozen at commit ``c0e359e``, with the combining depth of 8 and the ring node's
stop on its first reset flop. Both levels are routed from it to GDS and run through the
full sign-off. The measured die outlines are these:

============  ====================  ==========================
level         die (um)              core (um)
============  ====================  ==========================
partition     135.00 x 67.50        132.84 x 65.34
top           580.01 x 289.98       eight partitions in two rows
============  ====================  ==========================

A later RTL change needs a reason from a sign-off report, a review case or a failing
test, and its commit names that reason.

The databases signed off on the installed kit are frozen for the kit update: the
partition's final stage and the top's ECO stage, as the flow at commit ``c263244`` builds
them from the frozen RTL with 8 threads. ``signoff/frozen/`` holds the checksums of their
DEF and netlist, and the kit-update ECO stops on any difference. Releases 1.0 (``66813d8``)
and 1.1 (``010936a``) froze the databases of depth 15, which their own commits still
rebuild.


Kit update
==========

After first sign-off the library group releases an announced update. It bans
``XOR2xp5``, ``XNOR2xp5`` and ``MAJIxp5`` in all three flavours after a yield
finding, and raises M2 to M4 wire capacitance by 10%. A script derives the
updated kit from the installed one outside the repository: Liberty without the
banned cells, cell LEF without them, and the changed RC rules.

We take it by ECO on the frozen routed databases, partition first, since the
top reads the partition's new views. Each banned instance is replaced by the
smallest allowed cell of its function (``XOR2x2`` and ``XNOR2x2`` are smaller
than the x1 cells, and ``MAJIxp5`` becomes ``AOI222xp33`` with its inputs paired
as an inverted majority, one cell and no new net), placed incrementally, and
timing is closed again with the new capacitance. The frozen databases hold 652
banned cells in the partition and 282 at the top, 52 of them
``MAJIxp5``. The frozen RTL and scripts stay as they are. The ECO has its own
sign-off configuration per level with the same limits and a frozen table, and
its databases must hold no banned instance.


Verification
============

The interface specification and a Python reference model come before the
RTL. The self-checking testbench drives the top level from the interface
specification. Every run starts from random SRAM contents, runs a clear,
compares every response with the reference model's allowed values, and checks
the credit equality at every edge.

=================  ================================================================
Run                What it checks
=================  ================================================================
workload           unit-stride warps with reads at a steady rate, measures
                   ``store_bytes_per_cycle`` (at least 128) and the read latency,
                   and gives the activity for power
random             random warps, masks and reads, overwrites of written rows
conflicts          lanes on one byte, highest lane wins
multirow           warps with k rows in a bank, k picker cycles, waits behind them
partial_rmw        partial rows drained by threshold and by idle time, merges
                   during a read-modify-write
read_race          reads of just-stored rows every cycle, visibility and ``st_idle``
back_to_back       back-to-back warps on the same rows, full and partial
fill_later         partial rows filled by later warps, credit returns
errors             single and double injection, flags, correction enable, marking
                   of rows by read-modify-write, reads before and after the clear
ring_counters      packets that pass and that are performed, every register, counts
                   and LAST_ERROR against the injected positions, ring access
                   during a core reset
resets             each reset alone at a random phase in mid-traffic, no handshake
                   in reset, an access in the first cycle after each reset ends
=================  ================================================================

Our own scripts cover the rest. The write-latency check holds every full-row
write to its bound. The floorplan check holds the placed design to
utilization, keep-outs, pin sides and layers, macro orientation, chains and
routing layers. The first global route of the top measures the spine's track
use. The first synthesis records the cell count of each level in runs/. The
Murphi bank pipeline model follows one bank cycle by cycle with the tables
above, and the Murphi message model covers rounds, credit returns and reads
between the picker and a bank. Each counterexample they give becomes a
testbench case.
