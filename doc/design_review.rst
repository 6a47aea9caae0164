===========================
Mahanadi-WCB design review
===========================

Before design work, reviewers with no part in the plan worked concrete cases
through it and reported the faults they could show. A second review, after the
plan was fixed, raised five more cases (R2-1 to R2-5). The table keeps each
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Edge numbers follow the pipeline tables of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A full entry due to write at edge 7 loses the port to a read of its
       row, which returns the old row. The entry is then written and freed
       before the read looks up the buffer, so the response misses a store
       taken long before.
     - high
     - The read looks up the buffer when it drives the SRAM address and
       carries the entry's bytes to the merge. An entry leaves only at its
       own write edge (specification, section Read path).
     - Murphi bank pipeline model, read_race
   * - DR-2
     - Two warps store the same words one edge apart. The drain captures the
       first warp's bytes, the second merges before the write, and the write
       frees the entry, so the second store is lost.
     - high
     - Eight merged-since-capture bits per entry. The entry frees at its
       write only if none is set (specification, section Combining buffer
       and bank port).
     - Murphi bank pipeline model, back_to_back
   * - DR-3
     - Merges into a draining entry return no credit, and after eight of them
       the bank has none and the store port hangs. Read the other way, the
       rule returns two credits and overfills the buffer.
     - high
     - One credit for each round that does not allocate and one for each
       entry that frees, none for a write that keeps its entry. The credit
       equality is asserted (specification, section Credit loop).
     - Murphi message model, fill_later, the credit check in every run
   * - DR-4
     - A read-modify-write over a double error re-encodes the bad data, and
       later reads report a clean row with wrong bytes.
     - high
     - A read-modify-write always corrects. Over an uncorrectable read of a
       partial entry it writes the row with check bits 0 and 1 inverted and
       reports the event (interface specification, section Partial rows and
       read-modify-write).
     - errors
   * - DR-5
     - A full row of a warp taken behind a 16-round warp is written 22 cycles
       after acceptance, and another waits behind six read-modify-write
       reads, both with no read-port read.
     - high
     - ``st_ready`` falls while the picker's warp has more than one round
       left. Port priority is read, drain write, read-modify-write read, with
       one read-modify-write per bank. The remaining terms are stated
       (interface specification, section Write latency).
     - write-latency check, multirow
   * - DR-6
     - ``rst_n`` falls just before an edge while ``st_valid`` is 1, and the
       registered ``st_ready`` is still 1, so a transfer completes into a
       block in reset. The other readies behave alike.
     - medium
     - Each ready output is ANDed with its domain's reset synchronizer
       output, with a bounded maximum delay on that path.
     - resets
   * - DR-7
     - The gather unit reads one bank every cycle, its credits run out and a
       store waits in the picker. A read of its row 50 cycles later returns
       the old row, so any fixed visibility window fails.
     - medium
     - The visibility rules are stated instead of a window (interface
       specification, section Visibility of stores to reads).
     - read_race, random
   * - DR-8
     - The kit's SRAM models OR each write into the old row, so an
       overwrite reads back wrong with false error flags.
     - medium
     - Own models of both macros that overwrite and keep the kit's read and
       ``ce_in`` behaviour, used in every simulation and in sign-off.
     - random, back_to_back
   * - DR-9
     - A correctable error found by a read-modify-write leaves the partition
       only as a pulse, so its row and syndrome never reach LAST_ERROR.
     - medium
     - Each partition reports every error on its ``evt_*`` port, from both
       kinds of read.
     - errors, ring_counters
   * - DR-10
     - The top's registers and pair comparators come to 20,000 to 25,000
       cells against an estimate of 12,000.
     - medium
     - The tally is stated. The first synthesis sets both levels' sizes,
       with no padding or cutting, and lane data stay in the skid head.
     - first synthesis (runs/)
   * - DR-11
     - The picker's grant loop is about 1,200 ps at SS in RVT against
       1,081 ps, and a retire taken from the grant fans out to about 3,000
       enables 320 um away.
     - medium
     - LVT and SLVT on the loop within the SLVT share, and a retire from the
       registered round count and credits.
     - first synthesis (runs/), first global route of the top
   * - DR-12
     - The credit loop is 7 cycles, not 6. A depth of 6 caps streaming at
       about 110 bytes a cycle.
     - medium
     - ``COMBINE_DEPTH`` is at least 8, one credit spare, and no register
       joins the loop without raising it.
     - workload (``store_bytes_per_cycle``)
   * - DR-13
     - About 1,520 partition pins on the 150 um edge fill nearly all M5
       slots at two-track spacing.
     - medium
     - Pins on M3 and M5, about 41% of the slots.
     - floorplan check
   * - DR-14
     - About 5,100 wires cross the spine just west of the centre against
       about 6,900 horizontal tracks, about 74%.
     - medium
     - None yet, because the figure is an estimate. The track use is
       measured before the picker's place is settled.
     - first global route of the top
   * - Not taken
     - Proposal: give a waiting write the port ahead of reads after two
       cycles, dropping ``rd_ready``, to bound write latency under reads.
     - none
     - Not taken, because the requirements put read-port reads ahead of row
       writes at one request per bank per cycle. Each read adds one cycle to
       the write latency instead.
     - write-latency check
   * - R2-1
     - SRAM powers up random. A partial store into a row never written reads
       it uncorrectable and marks it, and every later partial store marks it
       again, so the row stays bad after all its bytes are written.
     - high
     - A clear sequence from the ring writes every row as zeros, and the SRAM
       models start random in every test (interface specification, section
       Clear sequence).
     - errors, the clear at the start of every run
   * - R2-2
     - The asynchronous reset reaches synchronous-reset flops and the
       partitions' reset copy straight from the synchronizer, which can be
       metastable, and a bank write can be corrupted.
     - high
     - Two plain flops after the synchronizer feed every synchronous reset.
       The asynchronous output only forces readies low, and readies stay low
       until the synchronous reset ends (specification, section Resets).
     - resets
   * - R2-3
     - Under constant reads a bank's credits run out, so no idle time on the
       store port makes an earlier store visible.
     - medium
     - The ``st_idle`` output. A read taken while it is 1 sees every earlier
       store.
     - read_race
   * - R2-4
     - A warp taken one edge after an 8-round warp is written 14 cycles after
       acceptance, so accepted warps do wait behind a multi-round warp.
     - medium
     - The term ``R_earlier`` joins the latency bound and the claim that no
       accepted warp waits is dropped.
     - write-latency check, multirow
   * - R2-5
     - A ring access to the error counts while only the core is in reset is
       undefined, and whether a core reset clears the counts was open.
     - medium
     - Counts are cleared by a core reset. A ring read of a core register in
       reset returns 0 with done set, writes are ignored, and the node never
       waits on the core (interface specification, section Resets).
     - ring_counters, resets
