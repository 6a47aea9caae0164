====================================
Mahanadi-WCB interface specification
====================================

Mahanadi-WCB takes warp stores from the load/store unit, combines them into
8-byte rows and writes the rows into 16 SEC-DED protected banks of 256 rows,
32 KB in all. A read port returns corrected rows, merged with bytes not yet
written, to the gather unit. A register ring on its own clock carries the
configuration and the error counts. This document gives what is seen at the
ports and registers of the top level ``wcb_top`` and of its partition
``wcb_partition``, so that both can be verified from it. How the block is
built is in the specification.

Edges are rising edges of ``clk`` unless the ring is named. A transfer on a
valid/ready pair happens at an edge at which both are 1, and we call that the
accepting edge. "Cycle n" is the cycle that follows edge n.


Addresses and bytes
===================

A lane's 13-bit word address ``a`` is split as follows.

=========  ========  =========================================
Field      Bits      Meaning
=========  ========  =========================================
half h     a[0]      32-bit word within the row
bank b     a[4:1]    bank 0 to 15, held by partition b/2
row r      a[12:5]   row 0 to 255 of the bank
=========  ========  =========================================

A row is 8 bytes. Row byte k is bits [8k+7:8k] of the 64-bit row, and half h
holds bytes 4h to 4h+3. Byte j of lane l's word (``st_data[32l+8j+7:32l+8j]``,
mask bit ``st_mask[4l+j]``) goes to row byte 4h+j. Local bank 0 of partition p
is bank 2p and local bank 1 is bank 2p+1.

For example, lane 5 with address 0x0A3 writes half 1 of row 5 in bank 1, and
byte 2 of its word lands in row byte 6, which a read of bank 1 returns in
``rd_rsp_data[119:112]``. A unit-stride warp whose lane l has address
``{r, l[4:0]}`` writes all 8 bytes of row r in every bank.


Top ports
=========

Ports are listed in the order of the module header. All are synchronous to
``clk`` except the ring ports, which are synchronous to ``ring_clk``, and the
two resets.

================  ===  =====  ==========================================================
Port              Dir  Width  Meaning
================  ===  =====  ==========================================================
clk               in   1      core clock, 900 MHz
rst_n             in   1      core domain reset, active low, asserted asynchronously
st_valid          in   1      a warp store is offered
st_ready          out  1      the block takes the warp at this edge if st_valid is 1
st_active         in   32     bit l: lane l is active
st_data           in   1024   lane l's word at [32l+31:32l]
st_mask           in   128    lane l's byte mask at [4l+3:4l], bit j for word byte j
st_addr           in   416    lane l's word address at [13l+12:13l]
st_idle           out  1      no accepted store is held ahead of the combining buffers
rd_req_valid      in   16     bit b: a read of bank b is offered
rd_req_row        in   128    row for bank b at [8b+7:8b]
rd_ready          out  1      the block takes every offered read at this edge
rd_rsp_valid      out  16     bit b: a response for bank b is present
rd_rsp_data       out  1024   bank b's row at [64b+63:64b]
rd_rsp_corr       out  16     bit b: the stored word had a single-bit error
rd_rsp_uncorr     out  16     bit b: the stored word had an uncorrectable error
ring_clk          in   1      ring clock, 100 MHz, asynchronous to clk
ring_rst_n        in   1      ring domain reset, active low, asserted asynchronously
ring_in_valid     in   1      a packet is offered by the previous node
ring_in_ready     out  1      the node takes the packet at this ring edge
ring_in_data      in   48     packet
ring_out_valid    out  1      a packet is offered to the next node
ring_out_ready    in   1      the next node takes it at this ring edge
ring_out_data     out  48     packet
scan_en           in   1      scan shift enable, 0 in functional mode
scan_in           in   9      [7:0] core chains, [8] ring chain
scan_out          out  9      chain outputs, as scan_in
================  ===  =====  ==========================================================

``st_ready``, ``rd_ready`` and ``ring_in_ready`` come from registers (gated
only by reset, as described under Resets), so none of them depends on a valid
input in the same cycle. The block does not need a sender to hold valid until
it is taken. Outputs of the block that carry valid (``ring_out_valid``) keep
valid and data stable until taken.


Store port
==========

Lanes and warps
---------------

A lane is pending when its active bit is 1 and its byte mask is not zero.
Other lanes write nothing. A warp with no pending lane is taken and writes
nothing.

Rounds
------

The block works on one warp at a time in its round picker. In each picker
cycle it issues one round. For every bank in which the warp has pending lanes
and that has a credit, the round holds the row of the lowest-numbered pending
lane of that bank and every pending lane of the warp that addresses that row
of that bank, in either half. Those lanes stop being pending. A bank without a
credit is left out of that round and tried again in the next cycle.

A warp whose pending lanes touch at most one row in each bank takes one
picker cycle. A warp that touches k rows of some bank, and no more in any
other, takes k picker cycles when its banks have credits. A warp with no
pending lane takes one picker cycle.

Byte conflicts
--------------

Within a round, when several lanes have the mask bit of one row byte set, the
highest-numbered lane gives that byte. A round writes only the bytes that its
lanes' masks select. Across rounds, the later round wins, and rounds are
applied in the order in which the picker issues them, which is the order in
which warps were taken and, within a warp, the order given above.

For example, lanes 3 and 17 of one warp both address word 0x0A3 with masks
0x3 and 0x6. Bytes 4 and 7 of row 5 in bank 1 are not touched, byte 4 comes
from lane 3 and bytes 5 and 6 come from lane 17.

Credits and st_ready
--------------------

Each bank has ``COMBINE_DEPTH`` combining entries, 8 in this build, and the
picker holds one credit per entry. A round takes one credit in each bank that
it writes. The partitions return credits as described under Partition ports.
At every edge, for every bank::

    credits at the picker + rounds in flight to the bank
      + credits in flight back + allocated entries  =  COMBINE_DEPTH

The picker's credits cannot be seen at the ports, so the RTL asserts this
equality at every edge inside each bank, where the allocated entries are, from
a copy of the picker's count that the bank keeps from its own rounds and
returns. The top asserts that the picker's count follows the rounds sent and
the returns received. Every testbench run checks both, in the four-state
simulator and in the two-state runs, which are built with assertions on. A
lost or doubled credit also shows at the ports, as a lost store or a stall.

``st_ready`` is 1 while the skid ahead of the picker has room. It falls while
the warp in the picker has more than one picker cycle left, and once the skid
has filled behind a warp that waits for credits. The warps already taken wait
behind such a warp. With every warp touching one row per bank, credits available and no
reads, ``st_ready`` stays 1 and the block takes one warp every cycle, which
is 128 bytes a cycle for unit-stride warps.

Write latency
-------------

Each bank's SRAM port does one thing at an edge, in this priority:

1. a read-port read,
2. the write of a read-modify-write,
3. the write of the lowest-numbered full entry,
4. the read of a read-modify-write.

The port is granted one edge ahead. A write's data are captured from its
entry at the edge before the write edge, which we call the capture edge, and
a captured write always owns the next edge. A read-modify-write loads its
address at edge s, reads the SRAM at s+1 and is captured at s+4 at the
earliest, so it writes at s+5 or later.

The write edge of a round is the edge at which its bank's SRAM is written
with its bytes. A full-row round is a round after whose merge the combining
entry of its row holds all 8 bytes, where an entry between its capture edge
and its write edge counts only the bytes that stay valid after the write
(section Partial rows and read-modify-write). For a full-row round of a warp
accepted at edge A, issued by the picker at edge I and written at edge W::

    W - A  <=  7 + (j - 1) + R_earlier + W_credit
                 + D_capture + D_rmw + N_reads + N_rmw + N_lower

The picker terms bound the issue edge, I - A <= 2 + (j - 1) + R_earlier +
W_credit. The bank terms are exact::

    W  =  I + 5 + D_capture + D_rmw + N_reads + N_rmw + N_lower

The round merges at edge M = I + 3. The three N terms count the bank's port
edges from M + 2 + D_capture + D_rmw to W - 1, and each of these edges is a
read-port read, the write of a read-modify-write or the write of a
lower-numbered full entry.

===========  ===================================================================
Term         Meaning
===========  ===================================================================
7            base latency, met exactly by a full-row round of a single-round
             warp through an idle bank with all other terms 0
j            rank of the round's row among the warp's rows in that bank,
             1 for the row of the bank's lowest pending lane
R_earlier    picker cycles after edge A that went to earlier warps, counting
             cycles in which an earlier warp waited for a credit
W_credit     picker cycles of this warp in which this bank had a pending row
             but no credit, before this round was issued
D_capture    1 when the round merges at the capture edge of its entry's
             write, direct or read-modify-write. The round is not in that
             write, and the entry is captured again after the write edge.
             Otherwise 0
D_rmw        s + 3 - M when the round merges into an entry whose
             read-modify-write loaded its address at edge s and has not been
             captured, and M <= s + 3. The round is written by that
             read-modify-write, at most 3 edges late (a round that merges at
             edge s). Otherwise 0
N_reads      read-port reads of the bank at the counted edges
N_rmw        the write of another entry's read-modify-write at the counted
             edges, 0 or 1, because no read-modify-write starts while a full
             entry waits
N_lower      writes of lower-numbered full entries at the counted edges, at
             most L + N_later. L is the number of lower-numbered entries of
             the bank that are allocated at edge M, at most COMBINE_DEPTH - 1
             = 7. N_later is the number of rounds to the bank that the picker
             issues from edge I + 1 to edge W - 6
===========  ===================================================================

A round written by a read-modify-write waits behind reads alone, so its N_rmw
and N_lower are 0.

N_lower depends on the traffic behind the round, because an entry that becomes
full after this one still goes first if it has a lower number. Each lower
entry is written at most once with what it holds at M, and every further write
of a lower entry needs a later round to fill it, which gives the bound L +
N_later. When the picker sends no later round to the bank before the write,
N_lower is at most 7. A stream of later full rows, on the other hand, takes
the lower entries again as their writes free them, so once reads have left
several full entries waiting, the highest of them waits for as long as the
stream lasts. For example, when reads hold a bank while six unit-stride warps
fill its entries 0 to 5 and then stop, a stream of 40 more warps makes the row
in entry 5 wait for 45 writes (L = 5, N_later = 40).

Some examples, with no reads:

* A round of a warp accepted one edge after an 8-round warp is written 14
  cycles after acceptance, with R_earlier = 8 and a bound of 15.
* Two full-row warps to the same rows accepted at edges 0 and 1 are written
  at 7 and 9. The second merges at the first one's capture edge (D_capture =
  1). A third at edge 2 merges at the write edge and goes with the second.
* A partial entry whose read-modify-write loads its address at edge s and
  that a round fills at edge s is written at s + 5 (D_rmw = 3).

There is no latency bound for rounds that leave a partial entry, because a
partial entry is written when it drains (see Drain time).


Read port
=========

Requests and responses
----------------------

``rd_ready`` is 1 except in reset and during a clear. At an edge at which
``rd_ready`` is 1, the block takes a read of every bank b whose
``rd_req_valid[b]`` is 1, so it takes up to 16 reads at one edge, one per
bank. There is no other flow control on this port.

A read of bank b taken at edge a has its response on ``rd_rsp_valid[b]``,
``rd_rsp_data``, ``rd_rsp_corr`` and ``rd_rsp_uncorr`` in cycle a+8 (driven
at edge a+8 and held for exactly one cycle). The read latency is therefore 8
cycles for every read, whatever the stores and drains are doing. The gather
unit cannot hold off a response. When ``rd_rsp_valid[b]`` is 0, bank b's
flags are 0 and its data are not defined.

Data and flags
--------------

The response is the stored row, corrected when correction is enabled, with
the bytes of the row's combining entry laid over it. The flags describe the
stored 72-bit word before the merge, as decoded in section ECC.

=========================  =====  =======  ==================================================
Stored word                corr   uncorr   Data returned before the merge
=========================  =====  =======  ==================================================
clean                      0      0        stored data
single-bit error           1      0        corrected data, or stored data if corr_en is 0
uncorrectable              0      1        stored data
=========================  =====  =======  ==================================================

``rd_rsp_corr`` and ``rd_rsp_uncorr`` are never both 1. Every read whose word
is not clean also raises an error event (see Error counts).

Visibility of stores to reads
-----------------------------

A read sees a store when its response holds that store's bytes (or later
bytes over them). The rules below hold at the ports for every read of bank b,
row r, taken at edge a.

1. A store taken at edge a or later is never visible to the read.
2. Each round is seen whole or not at all. The read returns the row as left
   by some prefix of the rounds that the picker issued to bank b, in issue
   order.
3. Visibility is monotonic. Once a read has seen a round, every read of bank b
   taken at a later edge sees it.
4. If ``st_idle`` was 1 in cycle a-1, the read sees every store taken before
   edge a.
5. Otherwise the order of the read and an earlier store of that row is free.
   No fixed delay makes a store visible, because reads of a bank go ahead of
   its writes and credits can hold a warp in the picker for as long as the
   gather unit keeps reading.

``st_idle`` is a register. It is 1 in a cycle only when every store taken
before that cycle has merged into its combining entry and no store or clear
warp is held in the skid, intake, picker or round pipeline. A store taken at
an edge makes it 0 from that edge. When a warp with one picker cycle is taken
at edge e into an empty pipeline and no other follows, ``st_idle`` is 1 again
by edge e+6 if its banks have credits. In general, once no further store is
taken, ``st_idle`` is 1 by the edge after the last round of the taken stores
merges. Its value around a reset is given under Resets.

A testbench scoreboard can keep, for each byte, the values of the rounds not
yet known to be visible, accept any value allowed by rules 1 to 3, and narrow
the set by rules 3 and 4.


ECC
===

Each bank row is stored as a 72-bit codeword of the Hsiao (72,64) code of
"SECDED and Hsiao Codes", section "Choosing the Columns". Codeword bits 0 to
63 are the row's data bits and codeword bits 64 to 71 are check bits 0 to 7.

The column of data bit i is, for i from 0 to 55, the i-th 8-bit value of
weight 3 in increasing order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on to
0xE0), and for i from 56 to 63 the cyclic runs 0x1F, 0x3E, 0x7C, 0xF8, 0xF1,
0xE3, 0xC7 and 0x8F. The column of check bit i is ``1 << i``. The check byte
is the XOR of the columns of the data bits that are 1, so data 0 and data
0xFFFF_FFFF_FFFF_FFFF both have check byte 0x00, data 1 has 0x07 and data
0x0123_4567_89AB_CDEF has 0x42.

A read recomputes the check byte from the stored data and XORs it with the
stored check byte to form the syndrome s.

====================================  ==================================================
Syndrome                              Result
====================================  ==================================================
0                                     clean
equal to the column of one bit        single-bit error at that bit, corrected
any other value                       uncorrectable (even weight, or odd and no column)
====================================  ==================================================

For example, data bits 6 and 50 flipped give s = 0xD7, which is
uncorrectable.


Partial rows and read-modify-write
==================================

A combining entry that is not full is written by read-modify-write when the
free entries of its bank fall to the drain threshold (``CONTROL``, default 2)
or when it has had no merge for 16 cycles. A bank has one read-modify-write in
flight, and due entries take turns, starting after the entry that started
last. A round whose row has no entry takes the lowest-numbered free entry of
its bank, and the next read-modify-write takes the lowest-numbered due entry
above the one that started last, or the lowest-numbered due entry when none
is above it or when none has started since the core reset. For example,
partial rows that open entries 0 to 3 one cycle apart and then stay idle are
written in that order. The row is read,
corrected, laid under the entry's bytes, encoded and written. An entry that a
round fills during its read-modify-write is still written by it. A
read-modify-write corrects single-bit errors whatever the correction enable
says, and reports every error it finds as an event.

If the read of a read-modify-write is uncorrectable and the entry does not
hold all 8 bytes, the row is written with the read data under the entry's
bytes, encoded, and with check bits 0 and 1 inverted. Every later read of that
row is then reported uncorrectable (syndrome 0x03 when nothing else is
wrong) until a full-row write or a clear writes the whole row again. A
partial store into a marked row marks it again.

Rounds that reach an entry while it drains merge into it, so no store is
lost. A drain's write holds the entry as it was before the capture edge. A
round that merges at or after the capture edge stays in the entry, because at
the write edge only the bytes merged since the capture stay valid, and a
later drain writes them. The entry frees at the write edge only when no such
byte is left. A read returns exactly the rounds merged into the entry before
the read's SRAM read, whether the entry drains before or after it.

Drain time
----------

A read-modify-write holds the bank's port for six edges. It loads its address
at edge s, reads the SRAM at s + 1 and writes at s + 5 at the earliest, and
the next one can load its address at s + 6. A read-port read takes the port
first, and each read that the partition takes delays the drains of its bank
by at most one edge. A bank that is read at every edge therefore never drains.

Let M be the last edge at which a round merges into bank b. Every partial
entry of the bank has been written by edge::

    M + max(5 * COMBINE_DEPTH + 12, 6 * COMBINE_DEPTH + 1) + R  =  M + 52 + R

where R is the number of reads of bank b that the partition takes after edge
M; the value 52 is that of the build's depth of 8. This holds for every
drain threshold, and the larger of two worst cases sets it. The first is
threshold 0 with ``COMBINE_DEPTH`` - 1 partial entries merged at edges
M - ``COMBINE_DEPTH`` + 2 to M. None of them is due before its idle time, so
the first is due at M + 18 - ``COMBINE_DEPTH`` and written six edges later,
and the last is written ``COMBINE_DEPTH`` - 2 read-modify-writes after it, at
M + 5 * ``COMBINE_DEPTH`` + 12 (at depth 8, seven entries merged at M - 6 to
M, the first due at M + 10 and the last written at M + 52). The second is
``COMBINE_DEPTH`` partial entries that are all due at M, because reads have
held the port until then. They are written one read-modify-write after
another, at M + 6, M + 12 and so on to M + 6 * ``COMBINE_DEPTH`` (M + 48 at
depth 8), or one edge later if one of them was captured for its write at M
and a round merged into it at the same edge, since it then needs a second
read-modify-write. The second case is the larger from a depth of 12 up.

At the top, ``st_idle`` rises no earlier than edge M, and a read taken at edge
a reaches the partition at edge a + 2. So if no store has been taken since
``st_idle`` rose at edge E, every partial entry of bank b has been written by
edge E + max(5 * ``COMBINE_DEPTH`` + 12, 6 * ``COMBINE_DEPTH`` + 1) + R,
E + 52 + R at depth 8, with R counting the reads of bank b taken from edge
E - 1 on.
For example, five partial rows that one warp leaves in a bank, merged at
edges M - 4 to M, are written at edges M + 18, M + 24 and so on to M + 42
when no reads come. The first row's idle time runs out at M + 12, and from
then on the port sets the pace, one row every six edges.


Ring
====

Packet
------

The ring carries one 48-bit packet per ring cycle on each hop.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
47       write      1: write, 0: read
46       done       1: some node has performed the packet
45:42    hop        nodes still to pass before the target
41:34    address    register address
33:2     data       write data, or read data once done
1:0      reserved   passed through unchanged
=======  =========  =================================================

Node behaviour
--------------

The node takes a packet whose hop count is 0 and whose done bit is 0,
performs it, sets done and sends it on with hop 0. A read replaces the data
field with the register value. A write keeps its data. Every other packet is
sent on with its hop count reduced by one, modulo 16, and its other fields
unchanged. Packets leave in the order in which they arrived.

Passing packets and accesses to ring-domain registers go through in two ring
cycles when ``ring_out_ready`` is 1. A packet taken at ring edge n is offered on
``ring_out`` from edge n+1. The node performs an access to a ring-domain
register at the ring edge at which it moves the packet to its output register,
one edge after taking it at the earliest. An access to a core-domain register
holds the packet in the node until the core side has answered, which takes at most
8 ring cycles. The node has a two-entry input buffer, so while the head packet
waits it takes one more packet and then holds ``ring_in_ready`` at 0 until
the head leaves. The core side answers also while the core is in reset, so
the ring never stops on the core.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses not listed read 0 and ignore writes, and writes to read-only
registers are ignored. Every such packet is still marked done.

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

A value written to CONTROL or INJECT takes effect in the core within 4 ring
cycles and 4 core cycles of the ring edge at which the node performs the
write. A read of a core-domain register returns the value that the core side
captures at the core edge at which it sees the request, after the packet has
reached the node, so a count never reads torn. A core reset that follows that
edge does not change the value returned.

Correction enable
-----------------

With corr_en 1, read-port reads return corrected data for single-bit errors.
With corr_en 0 they return the stored data. Flags and events are the same in
both cases, and read-modify-writes always correct. A read in flight when
corr_en changes uses either the old or the new value.

The drain threshold takes values 0 to 31. A partial entry starts to drain when
its bank has at most that many free entries, so 0 drains partial entries only
when the bank is full or the entry is idle, and ``COMBINE_DEPTH`` or more
drains every partial entry as soon as the port allows.

Error counts
------------

Every read of a bank, by the read port or by a read-modify-write, whose
syndrome is not 0 is one error event. A correctable event adds one to
CORR_COUNT and an uncorrectable one to UNCORR_COUNT. Up to 16 events in one
cycle are all counted. LAST_ERROR takes every event, and when several banks
report in one cycle it takes the lowest-numbered bank. Nothing clears the
counts or LAST_ERROR but a core reset.

An event of a read-port read is in the counts before its response is on
``rd_rsp_*``. The event of a read-modify-write is in the counts no later than
two edges after its write, so every event of a drain is counted by two edges
after the drain time given in section Drain time.

Error injection
---------------

A write to INJECT with bit 31 set arms injection in the bank given by [3:0].
The next SRAM write of that bank, of any kind (full row, read-modify-write or
clear), flips codeword bit pos0 after encoding, and also bit pos1 when double
is 1, and the bank is then no longer armed. Positions 0 to 63 are data bits
and 64 to 71 are check bits 0 to 7. A position above 71 flips nothing. When
double is 1, pos0 and pos1 must differ, and the result of equal positions is
not defined.

The positions and double bit in effect at the armed write are used, and those
written together with the arm are in effect by then. Software must not change
INJECT until the injection has happened. Arming a bank that is already armed
leaves one injection pending. Which write is the first after the arm is free
within the settling time given under Registers.

The arm reaches the core as a request level that the ring side holds until
the core acknowledges it, and the core arms on the rising edge of the
request. An arm performed up to 3 ring cycles after the previous one (up to 4
when a synchronizer resolves late) finds that request still high and merges
into it, so the bank is armed once, even if the first injection has already
happened. Arms 5 or more ring cycles apart are always separate.

Clear sequence
--------------

SRAM contents are random at power-up, so a row that was never written reads
as an error, and a partial store into it is marked uncorrectable. Software
runs a clear once after power-up, before the first store.

Writing 1 to CLEAR bit 0 starts a clear. The core then holds ``st_ready`` and
``rd_ready`` at 0, waits until ``st_idle`` is 1, and feeds 256 internal
unit-stride warps of zeros through the store path, one per row from 0 to 255
(all 32 lanes active, masks 0xF, lane l at address ``{row, l[4:0]}``). Every
row of every bank is then written as data 0 with check byte 0. The clear is
busy until the last of these rows has been written and every combining entry
is free. The readies then rise again and CLEAR reads done = 1 until the next
core reset. When a write packet to CLEAR leaves the node, busy is already 1,
unless the core is in reset.

A clear takes about 270 core cycles, longer when read-modify-writes are in
flight. A start written while a clear is busy is ignored. Stores taken before
the readies fell are overwritten with zeros. Reads taken before the readies
fell see none of the clear. Events from read-modify-writes already in flight
are counted as usual. An armed injection hits the next write of its bank,
which is a clear write unless a drain of that bank writes first.


Where requests meet
===================

==========================================  ==============================================================
Requests                                    Outcome
==========================================  ==============================================================
two lanes of one warp on one byte           the highest-numbered lane's byte is written
two rounds on one byte                      the later round's byte is written, and a read may see the
                                            earlier one alone but never the later one alone
a store taken at or after a read's edge      never visible to that read (rule 1)
a read and an earlier store of its row      rules 2 to 5, the order is free unless ``st_idle`` was 1
a round and a drain of its row's entry      the round merges, and is written by that drain or by a later
                                            one, never lost
a round and a read-modify-write of its row  as above, the merged bytes overlay the read data
a read and a drain of the row               the read returns exactly the rounds merged before its SRAM
                                            read, whether or not the drain has written them
a read and a write on one bank port         the read goes first. A captured write never waits, and an
                                            entry ready to write waits one cycle for each read
a read and a read-modify-write read         the read goes first
a full entry and a read-modify-write write  the read-modify-write's write goes first, and of several full
                                            entries the lowest-numbered one
two reads of one bank at one edge           cannot happen, one request per bank per edge
a clear and stores or reads                 see Clear sequence
an injection arm and writes                 the first write of that bank after the arm takes it
a CONTROL write and reads in flight         each read uses the old or the new corr_en
a ring access and a core reset              see Resets
several error events in one cycle           all are counted, LAST_ERROR takes the lowest bank
==========================================  ==============================================================


Resets
======

Each reset is asserted asynchronously, released synchronously, and must be
held low over at least one edge of its clock. While a domain is in reset, none
of its ports takes a transfer. ``st_ready`` and ``rd_ready`` are 0 at every
edge at which ``rst_n`` is 0, and ``ring_in_ready`` is 0 at every ring edge at
which ``ring_rst_n`` is 0, over a combinational path whose delay the
constraints bound. The readies stay 0 until the synchronous reset has ended
everywhere in their domain.

Core reset alone
----------------

Let A1 be the first ``clk`` edge after ``rst_n`` falls. The core keeps
running for a few edges, because its registers take the reset through a
synchronizer and two more flops.

=====================================  =========================================================
Item                                   During and after the core reset
=====================================  =========================================================
st_ready, rd_ready                     0 from the fall of rst_n
rd_rsp_*                               responses of earlier reads may still appear at A1 and A2,
                                       and are correct. From A3 rd_rsp_valid is 0
st_idle                                1 from A3
stores not yet written                 discarded. Bank writes can still happen up to edge A4,
                                       each a whole row, so the order is free for stores
                                       taken before the fall
reads in flight                        discarded, apart from the responses at A1 and A2
banks                                  keep their contents
combining entries, credits             emptied and refilled to COMBINE_DEPTH
CORR_COUNT, UNCORR_COUNT, LAST_ERROR   0
CLEAR                                  a running clear is abandoned, busy and done read 0
injection                              armed banks are disarmed, an arm that reaches the core
                                       during the reset is lost, and the reset arms none
CONTROL, INJECT                        keep their values and apply again after the reset
ring                                   keeps running. A read of a core-domain register that the
                                       core side sees during the reset returns 0 with done set
                                       (see Registers for the value otherwise). A write that it
                                       sees during the reset is ignored, CLEAR starts included
=====================================  =========================================================

Let E0 be the first ``clk`` edge at which the synchronizer samples ``rst_n``
high. Both readies rise at edge E4, so a store or read can first be taken at
E5 and is handled normally. In simulation E0 is the first edge at which
``rst_n`` is 1. The counts read 0 until an event.

Ring reset alone
----------------

Let F1 be the first ring edge after ``ring_rst_n`` falls, and F2, F3 and F4
the edges after it. When the fall lies inside the setup and hold window of F1,
the node can act on it at F1 or only at F2, and the table says "late" for the
second case.

==================  ==============================================================
Item                During and after the ring reset
==================  ==============================================================
ring_in_ready       0 from the fall of ring_rst_n
packets sent on     the node's head packet can still move to ring_out at F1, and
                    also at F2 when late. It is a packet taken before F1 or, at F2
                    only, one taken at F1 with no packet ahead of it
packets dropped     every other packet that the node holds or takes. A write
                    that a dropped packet carried to a core-domain register may
                    or may not have taken effect, and no core access starts
                    after F2
ring_out_valid      may offer a packet until F3, or F4 when late, and is 0 from
                    that edge
CONTROL, INJECT     return to their reset values, and the core uses them within
                    4 ring cycles and 4 core cycles
core                keeps running, with counts, LAST_ERROR, a running clear and
                    armed injections unchanged. The reset arms no injection
==================  ==============================================================

A packet offered on ``ring_in`` at the fall is therefore either sent on whole
or dropped, and ``ring_out`` carries no packet that was not offered.

Counting from the first ring edge at which the synchronizer samples
``ring_rst_n`` high as R0, ``ring_in_ready`` rises at ring edge R4. The first
packet taken after either reset is performed normally, whatever the other
domain was doing.


Partition ports
===============

Every partition input is driven by a top register and every output comes
from a partition register, with one wire between them. Every input but
``rq_valid`` goes straight into a partition register. ``rq_valid`` also feeds
the bank port's grant in the same cycle, because the port decides one edge
ahead what it does (section Write latency). Its path therefore also ends at
the drain registers of the bank port and the combining buffer. All ports are
synchronous to ``clk``. ``lb`` is the local bank.

===================  ===  =====  ================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ================================================================
clk                  in   1      core clock
rst_n                in   1      synchronous reset, active low, a registered copy from the top
rnd_valid            in   1      a round is present
rnd_sel              in   128    bit (2lb+h)*32+l: lane l writes half h of local bank lb
rnd_row              in   16     local bank lb's row at [8lb+7:8lb]
rnd_data             in   1024   lane words, laid out as st_data
rnd_mask             in   128    lane byte masks, laid out as st_mask
crd_return           out  4      local bank lb at [2lb+1:2lb]: credits returned (0, 1 or 2)
rq_valid             in   2      read request per local bank
rq_row               in   16     [8lb+7:8lb]
rs_valid             out  2      read response per local bank
rs_data              out  128    [64lb+63:64lb]
rs_corr              out  2      single-bit error in the stored word
rs_uncorr            out  2      uncorrectable stored word
cfg_corr_en          in   1      correction enable for read-port reads
cfg_drain_threshold  in   5      partial drain when free entries <= this
cfg_inj_arm          in   2      one-cycle pulse per local bank: arm injection
cfg_inj_pos0         in   7      first codeword bit to flip
cfg_inj_pos1         in   7      second codeword bit to flip
cfg_inj_double       in   1      1: flip pos0 and pos1, 0: pos0 only
evt_valid            out  2      an error event of this bank's read
evt_uncorr           out  2      the event is uncorrectable
evt_row              out  16     [8lb+7:8lb]
evt_syndrome         out  16     [8lb+7:8lb]
scan_en              in   1      scan shift enable
scan_in              in   4      chain inputs
scan_out             out  4      chain outputs, tied 0 until stitching
===================  ===  =====  ================================================================

Edges at the partition are counted from the edge Q at which it registers
``rnd_*`` or the edge P at which it registers ``rq_*``.

Rounds. A round is present for local bank lb when ``rnd_valid`` is 1 and any
of its 64 ``rnd_sel`` bits is set. The top selects only lanes with a non-zero
mask. Byte j of half h takes the byte of the highest selected lane whose mask
bit j is set. The round merges into its entry at edge Q+2, and a full entry
through an idle bank port is written at edge Q+4.

Credits. A round that does not allocate (it merges into an open or draining
entry of its row) returns one credit in the ``crd_return`` value loaded at its
merge edge. An entry that becomes free returns one in the value loaded at the
write edge that frees it. Both in one cycle give 2. A write that leaves its
entry allocated returns nothing.

Reads. A request taken at edge P reads the SRAM at P+1 and has its response on
``rs_*`` from edge P+4, for one cycle. The partition never refuses a request.

Events. The partition reports the error found by each SRAM read of a bank,
from the read port or a read-modify-write, on ``evt_*`` loaded 3 edges after
that read's SRAM edge, with the row read and the syndrome. For a read-port
read this is the same edge as its ``rs_*``.

Configuration. ``cfg_*`` other than ``cfg_inj_arm`` are quasi-static and come
from top registers. ``cfg_inj_arm[lb]`` is 1 for one cycle per arm.

Reset. The partition registers ``rst_n`` at its input. When ``rst_n`` is 0 at
an edge, the partition resets at the next edge, ignores its inputs and loads 0
into ``crd_return``, ``rs_valid`` and ``evt_valid``. It writes no SRAM from the
second edge of its reset on. After reset every entry is free and no bank is
armed.


Test ports
==========

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 10 ns
with ``scan_en`` at 1, and ``scan_in[k]`` shifts through chain k to
``scan_out[k]``. Core chain k runs through the four chains of partition k
and then through the top's own segment k. The ring chain, ``scan_in[8]``,
holds the ring-domain flops.
