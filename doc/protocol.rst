Combining protocol
==================

Each bank's combining buffer keeps partial rows until they can be written, and
the rules by which rounds, drains and read-port reads share its entries and the
bank's single SRAM port are the block's ordering protocol. We check them on one
bank with two small Murphi models before the buffer's RTL is written. The first,
``protocol/bank_messages.m``, treats the picker, the buffer and the SRAM port as
agents that exchange messages in any order. The second,
``protocol/bank_pipeline.m``, steps the bank's pipeline one clock edge at a time
with the registers and port priority of the specification. Both pass, and the
rules below are what they were checked with. The RTL must follow them exactly.

Rules of one bank
-----------------

Rounds
~~~~~~

A round reaches the buffer at edge 5 as a row number, a byte mask and the
selected bytes. It looks up every entry that is not free by row. On a hit it
writes its bytes into that entry, whether the entry is open or draining. On a
miss it allocates the lowest-numbered free entry. Only an entry that is free
before the edge can be allocated, so an entry that frees at edge t is available
to a round from edge t + 1. A round that finds neither a hit nor a free entry is
an error, which the credits prevent.

Credits
~~~~~~~

The picker holds one credit per entry and takes one for each round it issues at
edge 2. The bank adds up its returns of one edge in ``crd_return``: one for a
round that merged at that edge and one for an entry that freed at that edge. The
picker adds the register's value into its count at the next edge and can issue
on it at the edge after. A full row streams with a loop of 7 cycles (taken at
edge 2, returned at edge 7, counted at 8, used at 9).

At every edge the following holds for each bank::

    credits + rounds in flight + crd_return + allocated entries == COMBINE_DEPTH

Rounds in flight are those in the round register, the partition's input
register and the lane select register.

Port schedule
~~~~~~~~~~~~~

The SRAM port is granted one edge ahead. In the cycle before edge t the bank
decides what the port does at edge t + 1 and loads the matching register at
edge t, in this priority:

1. A read request. ``rq_valid`` arrives in this cycle, the request register
   loads at edge t and drives the SRAM address, and the SRAM reads at t + 1.
2. A drain write. The write data are captured at edge t and written at t + 1.
   An entry is ready to write when it is open and full, or when its
   read-modify-write data have been registered. The read-modify-write's own
   write goes ahead of any full entry, and among full entries the
   lowest-numbered one wins.
3. A read-modify-write read, when no other read-modify-write is in flight and a
   partial open entry is due (free entries at or below the drain threshold, or
   16 cycles without a merge). The address register loads at edge t.

Because the decision uses ``rq_valid`` of the same cycle, a captured write never
waits and a read never waits. A read-modify-write reads at edge a, registers the
word at a + 1, holds the corrected word at a + 2 and can be captured at a + 3 at
the earliest, so its write comes at a + 4 or later.

Drains
~~~~~~

A full entry is captured and written as soon as the port allows. A partial entry
drains by read-modify-write, and the bank holds the read-modify-write slot from
the edge that loads its address until its write edge. An entry that fills while
its read-modify-write is in flight still waits for the read data and writes
through the read-modify-write path.

Capture clears the entry's merged bits. A round that merges into a draining
entry sets the merged bits of its bytes, and this includes a round that merges
at the capture edge itself, since capture takes the entry as it was before that
edge. At the write edge the entry frees when no merged bit is set and no round
merges at that edge. Otherwise it stays open, only its merged bytes stay valid,
and its merged bits clear. A round that merges at the write edge returns one
credit and the entry returns none.

Reads
~~~~~

The read looks up the buffer in the cycle in which its request register drives
the SRAM address, and the entry's valid bytes and data are captured at the SRAM
read edge. The merge two cycles later uses only these captured bytes. Since an
entry leaves only at its own write edge and the read owns the port at its read
edge, the read returns exactly the rounds that merged before its SRAM read edge.

Message model
-------------

``bank_messages.m`` has three agents. The picker sends rounds while it has
credits and takes credit returns. The buffer takes rounds, starts drains and
takes the port's replies. The port serves drain requests in order and serves
reads. Each queue is in order, and the agents take turns in any order, so a
message can wait in its queue for any time. Any open entry can start its drain
at any step, which covers every threshold and idle timer setting. Draining is
split by the message the entry waits for (``RmwWait``, ``RmwReady``,
``Writing``).

===============  ===========  ==========================================
Message          From, to     Accepted when
===============  ===========  ==========================================
Round            picker, buf  always (merge into its row's entry, or
                              allocate a free entry)
CreditReturn     buf, picker  the count stays at or below the depth
Write            buf, port    always
RmwRead          buf, port    always
RmwData          port, buf    the named entry is in ``RmwWait`` and owns
                              the read-modify-write slot
WriteDone        port, buf    the named entry is in ``Writing``
===============  ===========  ==========================================

Any other message in a state is an error. A read is one step that looks up the
buffer and reads the SRAM, because the request touches no state of the bank
before it drives the SRAM address.

Pipeline model
--------------

``bank_pipeline.m`` has one rule, the clock edge. Its inputs in each cycle are a
read request arriving at the partition (or none), a round issued by the picker
(or none, and only with a credit), and the idle timer or threshold of one
partial entry (or none). The state holds the credit count, the round register,
the partition's input and lane select registers, ``crd_return``, the entries
(row, byte-valid bits, merged bits, data, state and drain phase), the read
request register, the write register, the read-modify-write slot and its word,
and the SRAM. The drain phases of a read-modify-write follow the port's
sequence: address loaded, SRAM read done, word registered, corrected word held,
captured. Fields of idle registers and free entries are undefined so that they
do not multiply the states.

The model keeps the full round pipeline from the picker to the buffer, so the
credit loop is 7 cycles as in the design. It leaves out these stages, because
they hold no state that the protocol reads or writes:

* the store port, skid and intake (edges 0 and 1), since the round enters at the
  picker,
* the lane selects' work, since a round enters as the row write that leaves
  them,
* the read request's stages in the top, since the request enters at the
  partition,
* the read stages after the SRAM read, since they only carry the data and the
  captured entry bytes to the response. The read is checked at its SRAM read
  edge.

The idle timer and the threshold are an input that may start a
read-modify-write for any partial open entry in any cycle in which the port and
the slot allow it. This covers every threshold and every timer value.

Properties
----------

=====================================================  =========  =========
Property                                               Messages   Pipeline
=====================================================  =========  =========
No message arrives in a state that does not expect it  yes        n/a
At most one entry per row                              yes        yes
A drain request names its own entry and row            yes        yes
One user of the SRAM port per edge                     n/a        yes
One read-modify-write in flight                        yes        yes
Credits plus in flight plus allocated equal the depth  yes        yes
Every read returns the rounds merged before its read   yes        yes
Every byte is held by its entry or by the SRAM         no         yes
The SRAM holds the last merged value once idle         yes        yes
Every credit can come back (no deadlock)               yes        yes
A waiting round can issue once reads stop              n/a        yes
=====================================================  =========  =========

A shadow copy of the memory, updated with each round as it merges, gives the
expected data. Order is checked through it, because a late write of an older
value leaves the SRAM or a read different from the shadow copy. The two
progress properties are Rumur liveness properties: from every reachable state
some sequence of inputs returns every credit, or lets a waiting round issue. The
path they find stops reads and fires the idle timer, which the design does once
reads stop, because a bank without credits takes no merge.

Size and run time
-----------------

Both models have 2 entries, 2 rows, 2 bytes a row and byte values 0 and 1. This
is the smallest size at which two rows compete for entries, a partial row
exists, and a round can merge into an entry of its row while another row holds
the other entry. ``make model`` runs the reference model's test, builds both
verifiers with ``-O2 -mcx16`` and 2 threads, cuts a run at 5 minutes, and writes
the logs to ``build/model/``. It runs outside CI, and rumur comes from the
distribution's package of that name.

==============  ==========  ===========  =========
Model           States      Rules fired  Run time
==============  ==========  ===========  =========
bank_messages   320,224     1,357,456    6 s
bank_pipeline   380,288     1,705,216    32 s
==============  ==========  ===========  =========

What the models leave out
-------------------------

* One bank only. Banks share the picker's grant cycle but no entry or port.
* ECC. Correction, the inverted check bits of an uncorrectable read-modify-write
  and error reports do not change which entry or port slot is used, so the data
  are checked as plain bytes. The reference model covers the code.
* Depths above 2, rows above 2 and full 8-byte rows. A third entry or row adds
  no new kind of collision to the rules above.
* Reset and the clear sequence. The SRAM starts as the clear leaves it.
* Which rows of a warp form a round, and the highest lane winning a byte. The
  reference model covers both.
* The order of a store and a later read at the ports, which the specification
  states separately. The models check the bank side of it.

Decisions
---------

The plan left these open. The models were checked with the choices below, and
the RTL follows them.

1. ``crd_return`` at edge t holds the merges and frees of edge t. The picker's
   count takes it at t + 1.
2. An entry freed at edge t can be allocated from edge t + 1.
3. A round that merges at the capture edge sets merged bits. A round that merges
   at the write edge keeps the entry open and returns one credit only.
4. The port decision for edge t + 1 is made in the cycle before edge t from
   ``rq_valid`` of that cycle, so the write register is loaded only when the
   port is its own at the next edge.
5. The read-modify-write slot is held from its address register to its write
   edge. Its write goes ahead of full entries, so full rows cannot starve it.
6. An entry that fills during its read-modify-write still waits for the read
   data.
7. The lowest-numbered free entry is allocated, and the lowest-numbered full
   entry is written first.

We also checked a second port scheme in an earlier version of the pipeline
model. In it a captured full write waits in its register behind reads, full
writes go ahead of the read-modify-write's write, and a read-modify-write whose
entry fills is aborted and the entry is written as a full row. That scheme
passed only with one more rule, and its counterexample is worth keeping as a
test. A writes one byte and B the other byte of row r, accepted at edges 0 and
1. A allocates at edge 5, its read-modify-write is started at edge 6 and B fills
the entry at edge 6. If the abort is taken in the cycle before edge 7, in which
the port also issues the read, the read still goes out and its word arrives two
edges later with no read-modify-write waiting for it. The abort has to wait a
cycle and drop the word instead. We kept the scheme above, which grants the port
one edge ahead, never lets a captured write wait and needs no abort.

Counterexamples
---------------

The models of the chosen design found no counterexample. Each known-bad variant
below is set by the model's ``FAULT`` constant, and ``make model-bad`` checks that every one
fails on its own property (listed in ``protocol/faults.list``). The target
passes only when all of them are caught. Each trace is a test for the testbench,
and ``tests/cases/protocol_cases.json`` holds their stores on bank 5, row 42,
with the row that must be read at the end. The reference model's test replays
them with a drain after every warp and with one drain at the end.

Pipeline traces are given in the design's edge numbers, with the first round
accepted at the store port at edge 0, and row r and bytes 0 and 1 stand for any
row and any two bytes of it.

==================  =========================  ==================================
Variant             Fault                      Property that fails
==================  =========================  ==================================
messages 1          no merged bits             SRAM holds the last merged value
messages 2          two credits for a merge    credits add up to the depth
                    into a ``Writing`` entry
messages 3          entry frees at capture     drain request names its own entry
messages 4          full write while the       no unexpected message (``RmwData``
                    read-modify-write is out   for a ``Writing`` entry)
pipeline 1          no merged bits             every byte is held by its entry
                                               or by the SRAM
pipeline 2          two credits for a merge    credits add up to the depth
                    at the write edge
pipeline 3          read lookup at the merge   read returns what was merged
                    stage (strict check)       before its SRAM read
pipeline 4          no credit for a merge      credits add up to the depth
                    into a draining entry
pipeline 5          read lookup at the merge   read returns no byte older than
                    stage (window check)       its SRAM read
pipeline 6          slot never released        every credit comes back
==================  =========================  ==================================

Pipeline 1, a store lost at the capture edge. Round A writes bytes 0 and 1 of
row r and is accepted at edge 0. Round B writes byte 0 of row r and is accepted
at edge 1. A allocates at edge 5 and is captured at edge 6, B merges at edge 6,
and the write at edge 7 must leave the entry open with byte 0 valid. Without
merged bits the entry frees and B is lost.

Pipeline 2, a second credit at the write edge. A writes the whole of row r at
edge 0 and B writes byte 0 of row r at edge 2. A is captured at edge 6 and B
merges at edge 7, A's write edge. ``crd_return`` must be 1 after edge 7 and the
entry stays allocated. Returning 2 lets the picker overfill the buffer.

Pipeline 4, a credit leaked on a merge into a draining entry. A writes one byte
of row r at edge 0 and B writes another byte of row r at edge 2. A allocates at
edge 5, its read-modify-write address loads at edge 6 (threshold or idle timer),
and B merges at edge 7 while A drains. ``crd_return`` must be 1 after edge 7.

Pipeline 5, the read that misses a written entry (the case of the design review,
DR-1). A and B together fill row r and are accepted at edges 0 and 1, so the
entry is full after edge 6. A read of row r accepted at the top at edge 4 reads
the SRAM at edge 7. No read is accepted at edge 5, so the entry is captured at
edge 7 and written and freed at edge 8. A lookup made at the merge stage, in the cycle before edge 9,
finds no entry and returns the old row without A and B. With the lookup at the
SRAM address cycle the read returns A and B.

Pipeline 3 is the same fault seen from the other side. A round that merges at
or after a read's SRAM read edge, but before its late lookup, is returned
through that lookup, so the read no longer returns exactly the rounds merged
before its SRAM read. The ports would not show this alone, since such a round was accepted
before the read, but it breaks the rule that the testbench's scoreboard uses.

Messages 4, an entry written early. A writes byte 1 of row r and allocates, its
read-modify-write read is sent, and B fills byte 0. If the full entry is written
directly, the read data come back for an entry that is already being written and
the slot is released with a read still outstanding. The testbench covers it with
a partial row that is completed by the next warp while its read-modify-write is
in flight.

Pipeline 6 is the deadlock check's own test. With the slot never released, the
second partial row never drains and the credits never come back.

Rumur's threads can make a rerun find a different trace of the same length. The
traces above were checked by hand against the rules.
