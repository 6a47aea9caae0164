==============================
Mahanadi-WCB integration notes
==============================

``wcb_top`` is a hard block of 580.01 by 289.98 um in ASAP7. It holds eight copies of
the partition ``wcb_partition`` (135.00 by 67.50 um), ``u_part0`` to ``u_part3`` above a
horizontal spine and ``u_part4`` to ``u_part7`` mirrored below it, and the top's own logic
sits in the spine. The store port comes in on the west edge and the read port leaves on
the east edge. The register ring, both clocks and both resets enter on the north edge over
the centre channel, and the test ports are on the south edge under it. Signals use M2 to
M7, and M8 and M9 carry the supply mesh, whose M9 straps are the block's supply pins.

These notes give what the chip needs to place, power, time and bring up the block. What
the block does at its ports is in the interface specification, and why it is built this
way is in the specification.


Ports
=====

Pins are spread evenly over the span of their edge and alternate between its two layers,
so pins of one layer stand two slots apart. Each pin is 0.27 um deep, 0.024 um wide on M4
and M5 and 0.032 um wide on M6 and M7. The spine runs from y = 75.53 to 211.63 um, so the
store pins stand at a pitch of 0.085 um and the read pins at 0.112 um.

.. list-table::
   :header-rows: 1
   :widths: 8 9 22 8 53

   * - Edge
     - Layers
     - Span
     - Pins
     - Order
   * - west
     - M4, M6
     - the spine
     - 1,603
     - lane 0 at the south to lane 31 at the north, each lane as active bit, address, then
       data bytes each followed by its mask bit. ``st_valid``, ``st_ready`` and ``st_idle``
       sit between lanes 15 and 16
   * - east
     - M4, M6
     - the spine
     - 1,217
     - banks 15 to 8 from the south, ``rd_ready``, then banks 0 to 7, each bank as request
       valid and row, response valid and flags, then response data
   * - north
     - M5, M7
     - 24 um about the centre line
     - 104
     - from the west: ``ring_clk``, ``ring_rst_n``, ring input, ``clk``, ``rst_n``, ring
       output
   * - south
     - M5, M7
     - 12 um about the centre line
     - 19
     - from the west: ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``

Banks 8 to 15 belong to the partitions below the spine, which is why they take the lower
half of the east edge.

The budgets below are the external delays of the block's constraints, in ps, as maximum
over minimum. An input budget is the part of the period that the chip uses before the
pin, and an output budget the part that the chip needs after it. The block keeps the rest.
Shift budgets are 40% of the 10 ns shift period on either side, as a tester would drive and
sample.

==============  ===  =====  =====  ========  ================  ================
Port            Dir  Bits   Edge   Clock     func              shift
==============  ===  =====  =====  ========  ================  ================
st_valid        in   1      west   clk       450 / 0           4000 / 0
st_ready        out  1      west   clk       450 / 0           4000 / 0
st_active       in   32     west   clk       450 / 0           4000 / 0
st_data         in   1024   west   clk       450 / 0           4000 / 0
st_mask         in   128    west   clk       450 / 0           4000 / 0
st_addr         in   416    west   clk       450 / 0           4000 / 0
st_idle         out  1      west   clk       450 / 0           4000 / 0
rd_req_valid    in   16     east   clk       400 / 0           4000 / 0
rd_req_row      in   128    east   clk       400 / 0           4000 / 0
rd_ready        out  1      east   clk       500 / 0           4000 / 0
rd_rsp_valid    out  16     east   clk       500 / 0           4000 / 0
rd_rsp_data     out  1024   east   clk       500 / 0           4000 / 0
rd_rsp_corr     out  16     east   clk       500 / 0           4000 / 0
rd_rsp_uncorr   out  16     east   clk       500 / 0           4000 / 0
clk             in   1      north  clk       the clock         the clock   
rst_n           in   1      north  async     bound 1111        bound 10000
ring_clk        in   1      north  ring_clk  the clock         the clock   
ring_rst_n      in   1      north  async     bound 10000       bound 10000
ring_in_valid   in   1      north  ring_clk  4000 / 0          4000 / 0
ring_in_ready   out  1      north  ring_clk  4000 / 0          4000 / 0
ring_in_data    in   48     north  ring_clk  4000 / 0          4000 / 0
ring_out_valid  out  1      north  ring_clk  4000 / 0          4000 / 0
ring_out_ready  in   1      north  ring_clk  4000 / 0          4000 / 0
ring_out_data   out  48     north  ring_clk  4000 / 0          4000 / 0
scan_en         in   1      south  none      held at 0         held at 1
scan_in[7:0]    in   8      south  clk       222.2 / 0         4000 / 0
scan_out[7:0]   out  8      south  clk       222.2 / 0         4000 / 0
scan_in[8]      in   1      south  ring_clk  2000 / 0          4000 / 0
scan_out[8]     out  1      south  ring_clk  2000 / 0          4000 / 0
==============  ===  =====  =====  ========  ================  ================

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output.
Budgets count from the clock edge as it arrives at the block's registers (the mean of the
propagated tree), not from the edge at the clock pin. The chip's clock tree must therefore
be balanced against the top's insertion delay, as the top balances its registers
against the partitions'.

The store and read ports are registered next to their edges, so their budgets are
register to pin. The readies are the exception. Each is its ready register ANDed with the
reset synchronizer's output, so ``rst_n`` reaches ``st_ready`` and ``rd_ready``, and
``ring_rst_n`` reaches ``ring_in_ready``, without a register. The reset pins have no
budget of their own. Instead, the path from each reset pin to its ready output, output
budget included, is bounded to one period of its domain, so a ready falls before the
neighbour's next edge even when the reset falls just after an edge. Release is
synchronized inside, so removal and hold are not timed. The top's crossing constraints
give the reason for these bounds.

Because the readies fall asynchronously with their reset pins, a neighbour's register
that samples one can see it change at any time in the first cycle of the reset. The
previous ring node samples ``ring_in_ready`` as it falls, so it can keep a packet that
this node took at the fall and sends on. A ring reset must therefore be applied to every
node of the ring together.

Timing views of release 1.1
---------------------------

Release 1.1 keeps the top's pins, outline, abstract LEF and port budgets, but its
recovered layout (fewer repeaters, delay cells as the store inputs' port buffers, another
clock tree) changes the port arcs of its Liberty views. The table compares the views of
release 1.0 (commit ``66813d8``) and of the recovered top (flow commit ``a4c7300``) by port
group: the worst setup and hold constraint of the inputs over each table, and the
outputs' clock to output delay at the budgets' 4 fF, as the views state them against the
block's clock. The margin is the period less the group's budget (450, 400 and 500 ps) less
the worst setup or delay. ``scripts/port_arcs.py`` wrote it from the SS and FF views of
both builds::

    python3 scripts/port_arcs.py "1.0 SS=OLD/wcb_top_SS.lib" "1.1 SS=build/wcb_top/abstract/wcb_top_SS.lib" ... \
      --period 1111 --budget "st inputs=450" --budget "st outputs=450" \
      --budget "rd_req inputs=400" --budget "rd outputs=500"

======  =============  =====  ==============================  =====================
view    group          ports  worst arcs (ps)                 margin to budget (ps)
======  =============  =====  ==============================  =====================
1.0 SS  st inputs      1601   setup 486.0, hold -100.6        +175.0
1.1 SS  st inputs      1601   setup 508.2, hold -157.3        +152.8
1.0 SS  st outputs     2      clock to output 339.9 to 484.7  +176.3
1.1 SS  st outputs     2      clock to output 344.7 to 452.0  +209.0
1.0 SS  rd_req inputs  144    setup 375.0, hold -133.5        +336.0
1.1 SS  rd_req inputs  144    setup 432.8, hold -172.0        +278.2
1.0 SS  rd outputs     1073   clock to output 277.9 to 435.0  +176.0
1.1 SS  rd outputs     1073   clock to output 161.3 to 409.5  +201.5
1.0 FF  st inputs      1601   setup 261.2, hold -54.2         +399.8
1.1 FF  st inputs      1601   setup 270.1, hold -76.9         +390.9
1.0 FF  st outputs     2      clock to output 178.3 to 284.3  +376.7
1.1 FF  st outputs     2      clock to output 198.7 to 246.0  +415.0
1.0 FF  rd_req inputs  144    setup 183.7, hold -73.0         +527.3
1.1 FF  rd_req inputs  144    setup 195.2, hold -86.1         +515.8
1.0 FF  rd outputs     1073   clock to output 133.6 to 246.6  +364.4
1.1 FF  rd outputs     1073   clock to output 75.4 to 218.8   +392.2
======  =============  =====  ==============================  =====================

Every group keeps its budget with room at both corners, 152.8 ps or more at SS. The store
inputs need 22 ps more setup at SS, from the delay cells at their pins, and their hold
constraint falls by 57 ps at SS and 23 ps at FF, so the chip's store driver may change its
data earlier after the edge. The read requests need 58 ps more setup at SS. The fastest
read output now changes 75.4 ps after the clock at FF (133.6 ps in release 1.0): the
chip's receiving registers must hold against that, as the budget's minimum of 0 ps
allows. The binding check of the budgets stays sign-off's setup and hold on the top's
port paths, which time each port against its budget.

The table above was written from views with ideal clocks. The top's views of the
installed kit come from its ECO stage, which the view script did not count among the
stages after the clock tree, so those views (release 1.0's among them, and the hand-off
of the build of record at ``d24fcb0``) left the tree's insertion delay out of every arc;
the partition's views and every view of the updated kit timed the tree as propagated.
From commit ``47a914d`` on, the top's installed-kit views are propagated too. Arcs then
count from the edge at the clock pin, so the margin to a budget, which counts from the
mean arrival at the registers, is the period less the budget less the worst setup less
the mean arrival for an input, and the period plus the mean arrival less the budget less
the worst clock to output for an output. Both releases' views were written again with
the view script of ``47a914d`` from their frozen tops (release 1.0's from the ECO database
of its release build, with the same constraints). The mean arrivals of ``clk`` at the
port registers come from sign-off's clocks check: 473.2 ps at SS and 290.2 ps at FF in
release 1.0, 501.7 and 305.9 ps in the build of record at ``d24fcb0``.

======  =============  =====  ==============================  =====================
view    group          ports  worst arcs (ps)                 margin to budget (ps)
======  =============  =====  ==============================  =====================
1.0 SS  st inputs      1601   setup 24.7, hold 374.9          +163.1
1.1 SS  st inputs      1601   setup 46.2, hold 388.6          +113.1
1.0 SS  st outputs     2      clock to output 857.7 to 971.6  +162.6
1.1 SS  st outputs     2      clock to output 860.8 to 984.9  +177.8
1.0 SS  rd_req inputs  144    setup 111.1, hold 375.6         +126.7
1.1 SS  rd_req inputs  144    setup 107.6, hold 370.0         +101.7
1.0 SS  rd outputs     1073   clock to output 769.4 to 921.7  +162.5
1.1 SS  rd outputs     1073   clock to output 672.7 to 942.4  +170.3
1.0 FF  st inputs      1601   setup -15.2, hold 236.2         +386.0
1.1 FF  st inputs      1601   setup -17.8, hold 268.6         +372.9
1.0 FF  st outputs     2      clock to output 483.7 to 576.0  +375.2
1.1 FF  st outputs     2      clock to output 500.9 to 552.3  +414.6
1.0 FF  rd_req inputs  144    setup 23.6, hold 230.1          +397.2
1.1 FF  rd_req inputs  144    setup -10.9, hold 250.6         +416.0
1.0 FF  rd outputs     1073   clock to output 420.5 to 538.0  +363.2
1.1 FF  rd outputs     1073   clock to output 383.6 to 527.2  +389.7
======  =============  =====  ==============================  =====================

``scripts/port_arcs.py`` wrote the table from these views, with each view's mean arrival
given by ``--arrival`` (commit ``010936a`` had taken the arrivals into the margins by
hand, to the same figures)::

    python3 scripts/port_arcs.py "1.0 SS=OLD/wcb_top_SS.lib" "1.1 SS=build/wcb_top/abstract/wcb_top_SS.lib" ... \
      --period 1111 --budget "st inputs=450" --budget "st outputs=450" \
      --budget "rd_req inputs=400" --budget "rd outputs=500" \
      --arrival "1.0 SS=473.2" --arrival "1.1 SS=501.7" --arrival "1.0 FF=290.2" --arrival "1.1 FF=305.9"

The updated kit's views of the
recovered top agree with these arcs within 15 ps. Every group keeps its budget, 101.7 ps
or more at SS. On propagated views the store inputs lose 50 ps of margin at SS and the
read requests 25 ps, against 22 and 58 ps on the ideal ones, since the recovered top's
clock arrives 28.5 ps later at SS; the outputs gain 15.2 and 7.8 ps. The fastest read
output changes 77.7 ps after the mean arrival at FF (130.3 ps in release 1.0), as the
ideal views showed.


Clocks and modes
================

==========  ================================  =========  ==========================================
Clock       func                              shift      Drives
==========  ================================  =========  ==========================================
clk         1.111 ns (900 MHz)                10 ns      everything but the ring node, chains 0 to 7
ring_clk    10 ns (100 MHz), asynchronous     10 ns      ring node and ring registers, chain 8
==========  ================================  =========  ==========================================

The block has two modes. In func ``scan_en`` is 0, and in shift it is 1 and both clocks
run at 10 ns. Both modes take 30 ps of setup uncertainty and 10 ps of hold uncertainty,
with on-chip derates of 0.95 and 1.05 on cells and nets. The SRAMs have a typical view
only, so they take 0.90 and 1.10.

``clk`` runs from its pin down the north centre channel to a root buffer at the spine
centre, and the top's tree spreads from there along the spine to its registers and to the
eight partition clock pins. Each partition builds a tree from the middle of its
spine edge. ``ring_clk`` has a small separate tree around the ring node. The clock gates
take ``scan_en`` as their test enable, so they pass the clock in shift.

The two clocks are asynchronous. Configuration, the injection arm and the register
handshake cross through two-flop synchronizers, and the fields that go with the handshake
are held until it completes. The constraints bound each crossing to one core period and do
not time its hold.


Resets
======

Each reset is asserted asynchronously and released synchronously. It enters a two-flop
synchronizer of its domain and then two plain flops, which drive the synchronous resets
of the domain. Apart from the synchronizers, the registers take their reset synchronously
or have none, because ASAP7's scan flops have no reset pin. Each domain's clock must
therefore run while its reset is low. Either domain can be reset while the other runs.

In the table, A1 is the first ``clk`` edge after ``rst_n`` falls, and E0 and R0 are the
first ``clk`` and ``ring_clk`` edges at which the synchronizer samples its reset high. The
full list is in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - readies
     - ``st_ready`` and ``rd_ready`` are 0 from the fall of ``rst_n``
     - ``ring_in_ready`` is 0 from the fall of ``ring_rst_n``
   * - outputs after the fall
     - responses of earlier reads may still appear at A1 and A2, and are correct.
       ``rd_rsp_valid`` is 0 from A3 and ``st_idle`` is 1 from A3
     - ``ring_out_valid`` may offer a packet until the third ring edge after the fall,
       or the fourth when the fall lies in the first edge's setup and hold window, and is
       0 from that edge
   * - cleared
     - stores not yet written, reads in flight, combining entries (credits refilled),
       CORR_COUNT, UNCORR_COUNT, LAST_ERROR, a running clear, armed injections
     - packets in the node, and CONTROL and INJECT, which return to their reset values
       and reach the core within 4 ring cycles and 4 core cycles
   * - kept
     - bank contents, CONTROL and INJECT
     - bank contents, counts, LAST_ERROR, a running clear and armed injections
   * - the other domain
     - the ring keeps running. A read of a core register returns 0 with done set, and a
       write to one is ignored, CLEAR starts included
     - the core keeps running. A write to a core register carried by a dropped packet
       may or may not have taken effect
   * - ready again
     - both readies rise at E4, so the first transfer is taken at E5
     - ``ring_in_ready`` rises at R4

Bank writes can still happen up to A4, each a whole row, so the order of stores taken
before the fall is free. The first packet taken after either reset is performed normally,
whatever the other domain is doing.


Bringing the block up
=====================

SRAM contents are random at power-up, so a row that was never written reads as an error,
and a partial store into it is marked uncorrectable. Software must run a clear once after
power-up, before the first store:

1. Start both clocks with ``rst_n`` and ``ring_rst_n`` low, then release both resets.
2. Once ``ring_in_ready`` and ``st_ready`` are 1, write 1 to CLEAR bit 0 over the ring.
   By the time the write packet leaves the node, the clear is busy and both readies are 0.
3. Read CLEAR until done (bit 1) is 1. The readies are 1 again from then on.
4. Send stores and reads.

The clear waits until ``st_idle`` is 1 and then feeds 256 internal unit-stride warps of
zeros through the store path, one per row from 0 to 255, so every row of every bank is
written as data 0 with check byte 0. It takes about 270 core cycles, more when
read-modify-writes are in flight. A start written while a clear is busy is ignored.

Note that ``st_ready`` and ``rd_ready`` are already 1 between the end of reset and the
start of the clear. The chip must hold back stores and reads in that gap, because stores
taken then are overwritten with zeros and reads of rows never written report errors that
go into the counts. A core reset sets done back to 0 but keeps the bank contents, so the
clear is not needed again after it, unless the reset abandoned a running clear.

For a block that is the next node on the ring (hop 0), the packets look like this:

==================  ==================  =========================================
Packet              Value (48 bits)     Fields
==================  ==================  =========================================
start a clear       0x8004_0000_0004    write 1, hop 0, address 0x01, data 0x1
read CLEAR          0x0004_0000_0000    write 0, hop 0, address 0x01
answer when done    0x4004_0000_0008    done 1, hop 0, address 0x01, data 0x2
==================  ==================  =========================================


Ring and registers
==================

The block is one node of the chip's register ring. It takes packets from the previous
node on ``ring_in_*`` and offers them to the next on ``ring_out_*``, one 48-bit packet per
ring cycle.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
47       write      1 for a write, 0 for a read
46       done       1 once some node has performed the packet
45:42    hop        nodes still to pass before the target
41:34    address    register address
33:2     data       write data, or read data once done
1:0      reserved   passed through unchanged
=======  =========  =================================================

The node performs a packet whose hop and done are both 0, sets done and sends it on with
hop 0. It passes any other packet with its hop reduced by one. Passing packets and
accesses to ring registers take two ring cycles when ``ring_out_ready`` is 1, so a packet
taken at ring edge n is offered on ``ring_out`` from edge n+1. An access to a core register
holds the packet until the core side answers, at most 8 ring cycles, and the core side
answers even while the core is in reset.

=======  ============  ======  ======  ===================================================
Address  Name          Domain  Access  Fields (reset value)
=======  ============  ======  ======  ===================================================
0x00     CONTROL       ring    rw      [0] corr_en (1), [8:4] drain_threshold (2)
0x01     CLEAR         core    w / r   write: [0] start. read: [0] busy (0), [1] done (0)
0x02     INJECT        ring    rw      [3:0] bank (0), [10:4] pos0 (0), [17:11] pos1 (0),
                                       [18] double (0), [31] arm (write only, reads 0)
0x04     CORR_COUNT    core    r       correctable events, saturating at 2^32-1 (0)
0x05     UNCORR_COUNT  core    r       uncorrectable events, saturating at 2^32-1 (0)
0x06     LAST_ERROR    core    r       [7:0] syndrome, [15:8] row, [19:16] bank,
                                       [20] uncorrectable, [31] valid (all 0)
=======  ============  ======  ======  ===================================================

Other addresses read 0 and ignore writes, and the packet is still marked done. A value
written to CONTROL or INJECT takes effect in the core within 4 ring cycles and 4 core
cycles.

A bank read whose syndrome is not 0 is an error event, whether the read came from the
read port or from a read-modify-write. A correctable event adds one to CORR_COUNT and an
uncorrectable one to UNCORR_COUNT, and up to 16 events in one cycle are all counted.
LAST_ERROR takes every event, the lowest-numbered bank when several report in one cycle.
Only a core reset clears the counts and LAST_ERROR. A count is captured at the core edge
at which the request is seen, so it never reads torn. Error injection and its timing are
in the interface specification, section Error injection.


Scan
====

Scan is full, with eight core chains on ``clk`` and one ring chain on ``ring_clk``, so no
chain crosses clocks. Core chain k runs from ``scan_in[k]`` into partition k's chain 0,
through its four chains in series, and then through the top's segment k to
``scan_out[k]``. The top's segment is stitched by location in layout, from partition k's
last chain output to the south edge. Chain 8 runs from ``scan_in[8]`` through the
ring-domain flops to ``scan_out[8]``. The reset synchronizers and the crossing
synchronizers of the top stay plain flops on no chain.

Each partition has four chains of nearly equal length, 1,052 or 1,053 of its 4,211
flops each. The top's 10,127 core-clock flops make eight segments of about 1,266, and the
ring chain holds 189. A core chain is four partition chains plus its top segment, about
5,480 flops, and a load takes as many 10 ns shift cycles as the longest chain holds
flops.

The scan flops are ASAP7's ``SDFH`` cells, and a chain passes its data on from ``QN``, so
every flop inverts. Timing repair may also have placed the kit's ``CKINVDC`` inverters on
a chain. Whether a chain delivers its pattern inverted at ``scan_out`` is therefore read
from a trace of the delivered netlist, not from the flop count.

To shift, hold ``scan_en`` at 1, run both clocks at 10 ns, drive ``scan_in[k]`` and sample
``scan_out[k]`` within the shift budgets above. The constraints hold ``scan_en`` constant
in both modes, so no path from it is timed, and a change of ``scan_en`` must settle
throughout both levels before the next clock edge. Capture is not constrained as a mode
of its own. Nothing holds the SRAM enables off while shifting, so after a scan test the
bank contents are unknown, and both domains must be reset and the clear run again, as after
power-up.

The synthesized netlists hold no chains, since the chains are stitched in layout. An
equivalence check of a delivered netlist against the RTL must therefore hold ``scan_en``
at 0 and leave the scan ports out.


Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9 straps, and
the IR-drop budget assumes that the supply reaches them through bumps on those straps. The
top crosses the partitions with M7 straps that land on the partitions' M6 straps, which
are the partitions' supply pins. The top's M5 and M6 straps cover the spine and stop
0.5 um short of each partition.

=========  ======  ==========  ==========  ==========  ======================================
Level      Layer   Direction   Width (um)  Pitch (um)  Role
=========  ======  ==========  ==========  ==========  ======================================
both       M1, M2  horizontal  0.018       each row    cell rails along the rows
partition  M5      vertical    0.12        2.16        straps, also over the SRAMs' M4 bars
partition  M6      horizontal  0.288       4.32        straps, the partition's supply pins
top        M5      vertical    0.12        2.16        spine straps
top        M6      horizontal  0.288       4.32        spine straps
top        M7      vertical    0.544       10.8        straps, over a partition from its outline
top        M8      horizontal  1.152       4.32        mesh, above the partitions' M6 straps
top        M9      vertical    1.402       4.886       mesh, the block's supply pins
=========  ======  ==========  ==========  ==========  ======================================

The pitch is that of one net's straps. The static IR-drop limit is 2% of the supply on
each rail for the block as a whole, measured from the top's M9 pins. The partition takes
0.5% from its M6 pins to its cells, and the top takes 1.5% from its M9 pins to the
partitions' pins and to its own cells. The two levels use the whole 2%, so the top leaves
none of it to the chip. The share left to the parent is the chip's total budget less 2%,
and it must cover the whole drop ahead of the top's M9 pins, in the chip's grid, bumps and
package. The partition measures 0.23% in its sign-off. Sign-off joins each partition's
power to the top's grid at the centre of each of its M6 straps, and the top's grid carries
it up from there through stacked vias: the top reads 0.21% (VDD) and 0.42% (VSS) in
sign-off, 0.44% and 0.65% with the partition's own drop. Over each partition a VDD M7
strap runs over the centre column with VSS 0.704 um to each side, M8 runs above every M6
strap of the same rail, and a VDD M9 strap stands over every partition's centre column.


Views and timing
================

Corners and constraints
-----------------------

The views cover three corners. Setup is timed at SS (0.63 V, 100 C) and hold at SS and
FF, and TT is the typical corner of sign-off. Each mode has one constraint file to read, which
sources the others:

==========================  ======================  ===================================================
File                        Read for                Holds
==========================  ======================  ===================================================
``wcb_top_func.sdc``        func                    ``clk`` at 1.111 ns, ``ring_clk`` at 10 ns,
                                                    ``scan_en`` at 0, the port budgets of func
``wcb_top_shift.sdc``       shift                   both clocks at 10 ns, ``scan_en`` at 1, the tester
                                                    budgets of shift
``wcb_top_crossings.sdc``   sourced by both modes   the reset-to-ready bounds and the clock crossings,
                                                    with names of the flat top netlist
``wcb_margins.sdc``         sourced by every mode   uncertainty, port driver and load, on-chip derates
                            of both levels          and the SRAM derate
==========================  ======================  ===================================================

The crossings file needs ``core_period`` and ``ring_period``, which each mode file sets
before sourcing it. Each mode file also sources the sign-off command's SDC helper, whose
``at_mean_arrival`` points every budget at the mean clock arrival. Read after the clock
tree exists, with ``::clock_tree_built`` set to 1, the budgets count from the propagated
arrival. Read before, they count from the clock pin. The partition's constraints,
``wcb_partition_func.sdc`` and ``wcb_partition_shift.sdc``, hold its spine budgets and are
needed only to retime the partition alone.

Partition views
---------------

The partition's abstract LEF and its Liberty views are written from its final database
with extracted parasitics, one corner per session, so no view takes another corner's
delays. The LEF comes from the SS session. The views are timed from the partition's func
constraints, so shift across the partitions is timed flat. The driving cells are taken out
of those constraints for the views, because the timing model would otherwise add the clock
pin's driver to every arc and read hold at the top too kindly.

Flat timing
-----------

The top is timed flat with its eight partitions from the two final netlists and their
parasitics. The partition's SPEF is read once for each copy, under that copy's path:

.. code-block:: tcl

   read_liberty ...                   ;# the corner's cell libraries, then both SRAMs
   read_verilog wcb_partition.v
   read_verilog wcb_top.v
   link_design wcb_top

   read_spef wcb_top.spef
   foreach part {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
     read_spef -path $part wcb_partition.spef
   }

   set ::clock_tree_built 1
   read_sdc wcb_top_func.sdc
   set_propagated_clock [all_clocks]

``make flat-timing`` runs this for func and shift at SS and FF, one mode and corner per
session, and fails on a missing file or report section or on negative slack. On the
depth-8 build of record at ``a8163d4`` it finds a worst setup slack of +24.7 ps (func at
SS) and a worst hold slack of +9.0 ps (func at FF) on the installed kit.

The GDS of both levels holds the SRAMs as empty cells, because the kit's fakeram macros
have no layout. The top's GDS holds the partition's GDS in its eight places.


Kit update and hand-off
=======================

After sign-off on the installed kit the library group releases an update of the kit. It bans
``XOR2xp5``, ``XNOR2xp5`` and ``MAJIxp5`` in all three flavours (R, L and SL) and raises
the wire capacitance of M2 to M4 by 10%. We take both levels to it by an ECO on the frozen
routed databases, with no new synthesis. The partition goes first, since the top reads its
new views. Each banned cell is replaced by the smallest allowed cell of its function,
placed incrementally, and timing is closed again with the new capacitance. The RTL stays
frozen, and the constraints are the same for both kits.

``make handoff`` builds one folder of views for each kit under ``$(BUILD)/handoff/``. Each
folder holds ``wcb_partition/`` and ``wcb_top/``, with the GDS, the abstract LEF, Liberty
at SS, TT and FF, the netlist, the SPEF of each corner and the SDC of each mode, and a
MANIFEST with the checksum of every file and the commit they were built from.

=================  ====================  ====================================================
Folder             Kit                   Views
=================  ====================  ====================================================
``kit-installed``  ASAP7 as installed    the frozen databases signed off on the installed
                                         kit (the partition's final stage and the top's
                                         ECO stage), read with the installed libraries and
                                         extraction rules
``kit-update``     the updated kit       both levels after the kit-update ECO, with no
                                         banned cell, read with the updated Liberty, cell
                                         LEF and extraction rules
=================  ====================  ====================================================

The two folders must not be mixed. The top in ``kit-update`` was closed against the
partition's ``kit-update`` views, and its parasitics carry the raised capacitance. The
sign-off figures of each kit are kept in the README, section Results, which also lists the
top's open sign-off items.
