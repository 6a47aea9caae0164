===========================
Mahanadi-WCB design review
===========================

Before design work, reviewers with no part in the plan worked concrete cases
through it and reported the faults they could show. A second review, after the
plan was fixed, raised five more cases (R2-1 to R2-5), and the first full sign-off
twelve more (R3-1 to R3-5 from its verification, R3-6 to R3-12 from its layout), and
the closure two more (R3-13 and R3-14). The findings on the top's IR drop and release
gave R4-1 to R4-10, and the first build of record of the new top R4-11. A review of
the top's area and power after release 1.0 gave DR-15 to DR-19, and a review of the ring
reset, the combining depth, the scan order and the write latency after release 1.1 gave
R5-1 to R5-5, and the first build of record of that layout R5-6 and R5-7. The table keeps each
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
       one read-modify-write per bank. The requirement of at most 10 cycles
       from acceptance to bank write is still missed, and cannot be met under
       the other requirements. A warp takes one picker cycle for each row it
       touches in a bank, so its rows after the fourth and the warps behind
       it come late, and every read-port read goes ahead of the row writes
       waiting in the combining buffer. The miss is open in the pending list
       under ``write-latency.top.full_row``.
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
       enables 290 um away.
     - medium
     - LVT and SLVT on the loop within the SLVT share, and a retire from the
       registered round count and credits.
     - first synthesis (runs/), first global route of the top
   * - DR-12
     - The credit loop is 7 cycles, not 6. A depth of 6 caps streaming at
       6/7 of 128, about 110 bytes a cycle.
     - medium
     - ``COMBINE_DEPTH`` is at least 8, one credit spare, and no register
       joins the loop without raising it.
     - workload (``store_bytes_per_cycle``)
   * - DR-13
     - About 1,520 partition pins on the 135 um edge need more slots than
       M5 has at two-track spacing.
     - medium
     - Pins on M3 and M5, about 46% of the slots.
     - floorplan check
   * - DR-14
     - About 5,100 wires cross the spine just west of the centre against
       about 5,900 horizontal tracks, about 86%.
     - medium
     - None yet, because the figure is an estimate. The track use is
       measured before the picker's place is settled.
     - first global route of the top
   * - DR-15
     - The partitions block M1 to M6, so the top has M6 only in the 149 um
       spine (about 1,690 tracks a gcell column). The round bus alone is
       1,729 wires west of the centre, and about 3,300 run east of it with
       the read return; the what-if miss (-10.8 ps alone, -11.2 ps flat) is
       on the round bus to ``u_part0``.
     - high
     - Open. The recovered top reads +2.7 ps alone and -2.8 ps flat, on the
       round bus to ``u_part0``. Holding its far segments to M6 and M7, or
       to M5 and M6, by the router's layer ranges left 140,000 to 172,000
       router violations, so no segment moved up; listed in
       ``signoff/pending`` with the three attempts behind it.
     - global-route layer use and what-if of each attempt (records "The
       top's area and power: first attempt" to "third attempt"); make
       what-if
   * - DR-16
     - 17,353 hold buffers pad the store entries, which the tree clocks at or
       after the mean arrival that the store inputs' hold budget counts
       from; the clock tree stage padded 14,981 ends on estimated arrivals.
     - high
     - Hold on global routes, not on the tree's estimates; delay cells in
       hold repair alone; the store inputs' port buffers are HB4xp67; the
       entries' clock gates came off one single-load buffer of the tree,
       a step removed at depth 8 (R5-9). 6,482 hold buffers on the store
       entries (3,537 of them on data paths), 10,199 in all.
     - hold buffers by endpoint group in each attempt's record
   * - DR-17
     - A fixed setup bar either gives margin away or fails at once.
     - medium
     - Setup and hold, in sign-off and flat, on both kits, stay within 5 ps
       of release 1.0's figures or above them; the what-if above 0 binds.
       The build of record at ``d24fcb0`` reads +29.6 / +8.0 ps in sign-off
       and +12.9 / +8.8 ps flat on the installed kit, +38.0 / +8.7 and
       +10.8 / +9.6 ps on the updated kit; the largest loss is 1.9 ps of
       the top's hold in sign-off.
     - the build of record of the recovered top beside release 1.0 (record
       "The recovered top: kit-update slew fix and the build of record",
       README); release 1.1 read the same sign-off figures under the release
       bars (record "Release 1.1")
   * - DR-18
     - The top's Liberty is written from the ECO database, so removing
       repeater chains and moving clock leaves changes its port arcs.
     - medium
     - Pins, outline, LEF and port budgets stay. The changed arcs are listed
       in the integration notes against the 450, 400 and 500 ps budgets.
     - integration notes, "Timing views of release 1.1", from the views that
       release 1.1 hands off (record "Release 1.1")
   * - DR-19
     - The store pins are on the west edge and the round band at the
       centre, so every store bit runs about 300 um wherever the bands go.
     - medium
     - The store path keeps its bands and gets no layer range of its own;
       the repairs size and space its repeaters on global routes, without
       the crosstalk cures. The other repeaters, the store path's among
       them, fell from 35,106 to 14,157.
     - other-repeater count in each attempt's record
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
       accepted warp waits is dropped. The round misses the requirement of at
       most 10 cycles by 4. The picker works on one warp at a time and the
       8-round warp takes eight picker cycles, so the miss stays open (DR-5).
       The check measures this case and expects 14.
     - write-latency check, multirow
   * - R2-5
     - A ring access to the error counts while only the core is in reset is
       undefined, and whether a core reset clears the counts was open.
     - medium
     - Counts are cleared by a core reset. A ring read of a core register in
       reset returns 0 with done set, writes are ignored, and the node never
       waits on the core (interface specification, section Resets).
     - ring_counters, resets
   * - R3-1
     - Twelve partial rows that one warp leaves in a bank are written 82
       cycles after the warp is taken, against a stated drain within 64 cycles
       of the last store. A bank whose 8 entries are all partial when reads
       release its port takes 48 edges after its last merge, each read adds
       one, and reads at every edge stop the drains.
     - medium
     - The drain time is stated as M + max(5 x ``COMBINE_DEPTH`` + 12,
       6 x ``COMBINE_DEPTH`` + 1) + R, 52 edges after the last merge at
       depth 8 plus one per read, and from the edge at which ``st_idle``
       rises at the top (interface specification, section Drain time). The
       error counts are complete two edges later.
     - partial_rmw (every entry of bank 3 partial under reads)
   * - R3-2
     - The write-latency bound left N_lower open. Once reads have held a bank,
       a stream of full rows keeps taking its lower entries as they free, and
       a row in entry 5 waits behind 45 writes.
     - low
     - N_lower is at most L + N_later, L being the lower entries allocated at
       the merge (at most ``COMBINE_DEPTH`` - 1) and N_later the later rounds
       to the bank. The check counts N_rmw and N_lower apart and holds each to
       its bound. Such a row misses the requirement of at most 10 cycles (53
       in the bench), and the miss stays open (DR-5). Read-port reads go ahead
       of row writes, so reads at every edge hold a full row in its entry for
       as long as they last.
     - write-latency check
   * - R3-3
     - The figure of DR-12 was questioned.
     - none
     - None needed. A build with ``COMBINE_DEPTH`` 6 streams 110.0 bytes a
       cycle in the workload run, 6/7 of 128 as DR-12 states, so the credit
       loop is 7 cycles. DR-12 now gives the fraction.
     - workload (``store_bytes_per_cycle``)
   * - R3-4
     - Sign-off builds the testbench without Verilator's ``--assert``, which
       was taken to leave the RTL's assertions out of its runs.
     - none
     - None needed. Verilator 5.046 runs immediate and concurrent assertions
       without the option. A copy with six checks broken, built as sign-off
       builds it, fails all six in the workload run.
     - every sign-off testbench run
   * - R3-5
     - The mutant '!req_write' stuck at 1 in the core side of the ring
       handshake survives the testbench. The core then keeps a register value
       instead of 0 after a write.
     - none
     - None possible at the ports. The node returns that value only for a
       read whose own request the core has answered, and a write's answer is
       never sent. A proof over the ring node and its core side shows this
       whenever the core clock has an edge in every ring cycle. Only a core
       clock stopped for several ring cycles across a ring reset lets a read
       take an earlier answer.
     - a proof over the ring node and its core side, run once outside the
       flow and not kept; the mutant stays a survivor
   * - R3-6
     - The top's equivalence and register checks find each partition's
       ``scan_in[0]`` driven by the top's scan segment in the layout and by
       the port in the synthesized netlist.
     - high
     - Core chain k runs from its port through the partition's four chains,
       as the RTL wires them, and then through the top's segment, so every
       partition pin keeps its RTL net (runs/, "Closure of both levels on the
       installed kit").
     - sign-off equiv and rtl, make scan-top
   * - R3-7
     - The register check leaves counting registers of the error log, the
       picker and the store port to random cycles rather than proving them.
     - medium
     - The registers keep their names and sign-off still leaves 89 of 43,019
       points to random cycles; the project's own proof of the top's netlist
       against the RTL decides all 11,999 compare points.
     - make equiv-top, for the installed and the updated kit
   * - R3-8
     - Ten store-port flops see 61.2 ps of clock slew at TT against 60 ps.
     - medium
     - The top's tree aims at 50 ps of slew.
     - sign-off clocks
   * - R3-9
     - The top closed its worst path, the round bus, only by 29 SLVT swaps at
       24.6% SLVT, which leaves no room for the kit update.
     - high
     - Four spine trials (bus on M6 and M7, all buffers, a register copy for
       each row of partitions) did not beat the first spine, and the copies
       overflowed global routing. The kept run closes with 7 swaps, its worst
       path a store port path, -0.3 ps at 10% more M2 to M4 capacitance, and
       26.4% SLVT, short of the aim of well under 28%.
     - make what-if, runs/ "Closure of both levels on the installed kit"
   * - R3-10
     - Hold closed at +3.9 ps at the top, +4.5 ps in the partition and
       +2.2 ps flat, where a block loses 4 to 6 ps in flat timing.
     - medium
     - Both levels repair hold with 10 ps in hand, and the top's ECO stage
       adds hold buffers with incremental routing.
     - make flat-timing (+6.5 ps at FF), sign-off slack
   * - R3-11
     - The top's power and IR checks could not run, since the limits gave
       power to SRAMs inside the partitions.
     - medium
     - The locked limits changed. Power passes. The IR drop peaks at the
       partitions' centres, where sign-off joins each partition's power to
       the grid at one node, and stays open as a tool item.
     - sign-off power and ir, make ir-top
   * - R3-12
     - The layout targets were not checked on the sign-off reports.
     - low
     - ``make targets`` reads both levels' reports for each kit.
     - make targets
   * - R3-13
     - Sign-off reads the top's static IR drop at 3.0% (VDD) and 3.3%
       (VSS) against 1.5%, the worst nodes being the eight partition
       centres.
     - medium
     - None in the design. Sign-off joins each partition's power at the
       centre of each of its M6 straps, so the current runs sideways along
       the partition's own straps, which the partition's grid does not do.
       Drawn through the top's 208 to 224 vias onto each partition's straps,
       the top drops 0.66% and 0.54%, 0.91% with the partition's own drop.
       The item stays open under a 'tool:' row.
     - make ir-top, make targets, both kits
   * - R3-14
     - The mutant that stops a merge from clearing an entry's idle count
       (entry 12 of bank 4 in the top) survives the testbench. The entry
       then goes due 16 edges after its allocation while it keeps merging,
       but the entries below it go due first and drain one after another,
       which hides its early write.
     - low
     - None needed in the design. partial_rmw now keeps entry 12 of bank 4
       merging every 8 edges at threshold 0 while entries 0 to 11 go idle
       and drain, then resets the core: the row of entry 12 must keep its
       old value. It also checks that entries 0 and 12 of banks 4 and 11
       are not written before their idle time.
     - partial_rmw, sign-off mutants (20 of 20 control mutants of the top)
   * - R4-1
     - The top's IR item stood under a 'tool:' row with no attempt on the
       grid behind it. Sign-off joins a partition's current at the centre
       of each M6 strap, where the old grid had no strap above it: 7 um of
       0.288 um M6 to the nearest M7 strap under ``u_part4``, then 21.6 um
       M8 and M9 pitches.
     - high
     - The top's grid is laid out for that current. M7 over each partition
       comes from its outline (VDD over the centre column, VSS 0.704 um to
       each side), M8 runs above every M6 strap of the same rail, M9 is as
       dense as its spacing allows, and the partition columns stand on one
       pitch so that a VDD M9 strap is over every centre column. Sign-off
       reads 0.21% and 0.41%, and the tool rows are gone.
     - sign-off ir on attempts A and B (run record "The top's grid over the
       partitions"), both kits in the release build
   * - R4-2
     - A 'tool:' row was taken to hold the release back.
     - medium
     - A release is cut with such a row listed and its ``--release``
       verdict recorded beside it. ``make release`` runs the release bars
       on all four configurations after ``make signoff`` has recorded the
       figures, since a release run cannot record them.
     - make release at ``66813d8``: SIGNOFF PASS on all four configurations
       (run record "Release 1.0")
   * - R4-3
     - ``make signoff`` stopped at ``make targets`` unless run with ``-k``,
       because listed misses failed.
     - medium
     - ``make targets`` and ``make what-if`` print a miss listed in
       signoff/pending under a project key as open, and fail on an
       unlisted miss and on a listed key with nothing under it.
     - make test-targets and make test-what-if in CI, each seen to fail
   * - R4-4
     - Clock skew read 34.2 ps in the partition and 39.5 ps at the top
       against the tree builder's aims of 25 and 30 ps, with no cause given.
     - low
     - Causes read from the trees. In the partition three BUFx4 leaves also
       feed the SRAM clock buffers (14.5 ps without them, 19.0 ps with a
       BUFx12f on each feed in a what-if). At the top, routing on M6 and M7
       sped up the far branches after the tree met its aim. Both stay
       listed; the partition's fix waits for its next rebuild.
     - make targets, run record "The top's grid over the partitions"
   * - R4-5
     - The release's hand-off manifests named a commit "with uncommitted
       changes", because a recorded sign-off rewrote runs/signoff.csv
       before make handoff ran.
     - low
     - make signoff gathers both kits' views before any sign-off run, and
       a manifest names each changed file.
     - run record "Release 1.0": both manifests name ``66813d8`` with nothing
       changed
   * - R4-6
     - The top's branch coverage missed the saturation of the 32-bit error
       counts.
     - low
     - count_saturation preloads both counts in a bench build of its own,
       since the ring cannot write them, and counts up to 2^32-1 and past.
       Sign-off cannot run that build, because its mutant runs take a
       flattened netlist in which the counters have no names, so sign-off's
       branch coverage of the top stays at 99.0%.
     - make bench-saturation in CI
   * - R4-7
     - The top's placed cells (151,985) stood against 39,039 synthesized
       with no account of the difference.
     - low
     - ``scripts/cell_kinds.py`` counts them by kind. Round-bus repeaters
       (42,062), other repeaters (35,106), hold buffers (27,052) and
       read-return repeaters (15,091) make most of the frozen top's 161,639.
     - run record "The top's grid over the partitions"
   * - R4-8
     - The what-if timing at 10% more M2 to M4 capacitance read -0.4 ps
       flat, and the new top had not been timed so.
     - low
     - Timed again on the new top: -10.8 ps alone and -11.2 ps flat on the
       round bus to ``u_part0``, listed; the kit-update ECO reads +11.7 ps.
     - make what-if
   * - R4-9
     - With the new top, flat hold at FF failed by 7.1 ps on the store and
       read inputs, whose budgets count from the mean arrival over the
       partitions' registers too.
     - medium
     - The ECO's hold repair pads the core inputs by 20 ps more than the
       top alone asks for: +10.0 ps flat.
     - make flat-timing on both kits
   * - R4-10
     - On the new top, sign-off's clocks check reads 66.3 ps of clock slew
       at TT on 30 store port registers of ``g_entry[0]``, against 60 ps.
     - medium
     - The legalizer had kept their leaf buffer 14 um outside the store
       region, of which the tree builder makes no buffer a member. The ECO
       edits stage makes a leaf over 60 ps at SS a member of its sinks'
       region and moves it to their centre: 29.9 ps at SS.
     - sign-off clocks on the top (run record "The top's clock slew and port
       buffers, and the build of record")
   * - R4-11
     - The first build of record of the new top failed sign-off's
       electrical check: ``rd_req_valid[7]`` and ``[13]`` met logic with no
       buffer, since the repair at global route had taken their buffers
       away.
     - medium
     - The ECO edits stage gives each port that meets logic directly a
       BUFx2 at the port, ahead of the ECO stage's repairs.
     - sign-off electrical on the top
   * - R5-1
     - ``ring_rst_n`` falls a few ps before a ring edge while the previous
       node offers a packet. The node's enable was ``ring_in_valid &
       ring_in_ready``, and ``ring_in_ready`` falls with the synchronizer's
       output, so its 48 entry registers, ``count`` and the ready register
       could each take the enable as 0 or 1. A mixed entry left the node at
       the next edge, before the node's reset, and another core could
       perform it as a write to CONTROL, INJECT or CLEAR.
     - high
     - The node takes ``ring_in_valid`` from the port, and push, pop and the
       start of a core access stop on the first plain flop after the
       synchronizer, one edge ahead of the node's reset. The synchronizers'
       outputs reach only the ready ports and those flops.
     - make reset-fanout (fails on the old netlist), make ring-reset (36
       resets at six phases; a zero-delay run cannot show the old fault)
   * - R5-2
     - ``COMBINE_DEPTH`` was 15 to bring the partition near a cell estimate,
       which adds about 1,370 combining flops a partition that no stated
       need asks for, on each of the 96 partitions of the die.
     - medium
     - Depth 8, the requirements' planned depth, with one credit spare over
       the 7-cycle loop: 16,656 partition cells and a 9,112.5 um2 outline
       against 21,947 and 10,708 um2.
     - make write-latency and the bench at depth 8 (see R5-5)
   * - R5-3
     - The partition's scan bands were sorted by x, not by height, so chains
       1 to 3 started and ended 40 to 92 um east of their test pins, with
       34.1 mm of scan wire.
     - medium
     - Bands by height, each ordered by x: 8.2 mm of scan wire, every chain
       end within 35 um of its pin.
     - floorplan check in CI (chain ends beside their test pins)
   * - R5-4
     - The target of at most 10 cycles from acceptance to bank write of a
       full-row round was neither checked nor reported. Behind an 8-round
       warp a round takes 14 cycles with no read.
     - medium
     - Reported and listed as missed (DR-5): the write-latency check lists
       every round over the limit, 355 of 1,633 in its run, worst 53.
     - make write-latency
   * - R5-5
     - At depth 8 the locked testbench's partial_rmw run failed 29 checks.
       Its cases filled entries 0 to 12 of one bank and expected six
       partial rows of one bank to stay undrained at the default threshold
       of 2, which needs at least 9 entries.
     - medium
     - None in the design, which drains those rows as the specification
       says. The locked testbench now takes those cases' counts from
       ``COMBINE_DEPTH``, and its run passes at depth 8 on the RTL and
       both netlists, so coverage and mutants are measured again.
     - sign-off bench, gatesim, coverage and mutants on both levels
   * - R5-6
     - The first build of record of the depth-8 layout failed sign-off's
       electrical check on the partition: 68 scan-enable pins at 400 ps
       against 320 ps, in both modes. The functional constraints hold
       ``scan_en`` at 0, so the layout's timer gave its tree no slew.
     - medium
     - Every slew repair of the flow runs with the scan enable's case
       analysis lifted and set again afterwards (``repair_electrical``).
     - sign-off electrical on both levels
   * - R5-7
     - The top's ECO stage routed the nets of its hold buffers last and
       timed nothing after: a slew buffer's net took a 150 um detour (493 ps),
       and in the kit-update ECO a round-bus net to ``u_part0`` left -63 ps.
     - medium
     - Both ECO stages extract after their route, mend slew and setup
       and route what that changed: +10.0 ps on the updated kit. The mend
       repeats while a miss remains, up to four rounds, and the stage stops
       if one is left, since the mend's own buffers can detour too (two
       nets of 170 um for 30 um in the top of ``e782a80``).
     - sign-off electrical and slack on both kits
   * - R5-8
     - The drain time was stated as M + 49 + R for every threshold. At
       threshold 0, seven partial entries merged at edges M - 6 to M are
       none of them due before their idle time, and the last is written at
       M + 52.
     - medium
     - The interface specification gives M + max(5 x ``COMBINE_DEPTH`` +
       12, 6 x ``COMBINE_DEPTH`` + 1) + R, 52 edges at depth 8, and the same
       from the rise of ``st_idle`` at edge E. Entries that are all due at
       M set the bound from a depth of 12 up. The design is unchanged.
     - make drain (a copy that reads at M + 50 fails in all 16 banks)
   * - R5-9
     - The depth-8 top read 59.7 ps of clock skew in sign-off (release 1.1:
       35.2 ps) and -19.6 / -21.1 ps in the what-if timing (+2.7 / -2.8 ps).
       The early clock gate step had taken a tree buffer out above store
       entry 0, the estimates went by the wire values alone, and the ECO
       repaired setup to 10 ps on wires that lose 18 to 33 ps to the
       what-if. Once those were mended the skew read 50.1 ps, and its late
       end was the error log's registers, whose one clock gate spans the
       die's width.
     - medium
     - The step is removed, the top's estimates take the extraction rules
       (tree stage skew 43.8 to 27.0 ps), and the ECO repairs setup to
       25 ps: skew 50.1 ps, what-if +6.4 / +5.7 ps. Splitting the wide
       clock gates read 46.1 ps, but the project's equivalence proof could
       not decide the gate copies, so it was taken back. The skew stays
       above release 1.1's and is listed open with its attempts.
     - make targets, make what-if; trials in run record "The depth-8 top's
       clock skew and what-if slack, and the build of record"
   * - R5-10
     - Three mutants survived the locked testbench at depth 8: the
       allocated-entry count's increment, the idle counter's clear, and
       entry 7's idle clear on allocation, in one bank each.
     - medium
     - A drain testbench at the ports (``tests/drain_tb.sv``) runs in CI
       and in sign-off as an extra bench. It fails on all three applied
       to every instance and to the named bank. In sign-off's draw the
       first and third are caught. The idle clear of one entry of
       ``u_part5.u_bank1``, held on, survives: in the logic as sign-off
       mutates it, the clear only restarts the count once it has
       saturated (an RTL copy that does so passes the drain bench), so the
       entry drains up to 17 edges later, within the specification's drain
       time, and no check at the ports can tell it.
     - make drain; sign-off mutants on both levels
