First synthesis of both levels
==============================

Both levels were synthesized by ``make synth`` from commit ``1c203bb``, whose RTL is that of
``176af7a`` with ``COMBINE_DEPTH`` = 8. The run used a clean export of the commit, because
the working tree held an uncommitted change of the depth at the time. Synthesis read the SS
Liberty of the LVT, RVT and SLVT cells, the two SRAM views last, the functional SDC of each
level and the process's wire figures. Registers are kept as written and never store their
complement, the only clock gates are the ``ICGx1`` cells that the RTL places through
``wcb_clock_gate``, and ``DFFHQx4``, negative-edge flops, latches, scan flops and delay cells
are barred. The partition is built flat, and the top keeps its eight partitions as black
boxes named ``u_part0`` to ``u_part7``.

Cell counts
-----------

The counts come from ``scripts/cell_report.py`` (``build/LEVEL/synth/cell_counts.rpt``).

=========================  ==================  ==================
kind                       ``wcb_partition``   ``wcb_top`` (own)
=========================  ==================  ==================
logic                      10,144              21,880
inverters                  2,067               7,032
buffers                    4                   1
flops                      4,208               10,343
clock gates                163                 38
ties                       1                   2
standard cells             16,587              39,296
logic cells (no buffers,   16,582              39,293
ties)
macros or blocks           4 SRAMs             8 partitions
LVT / RVT / SLVT           2.1 / 97.0 / 0.9 %  9.7 / 81.8 / 8.5 %
planned                    22,000              12,000 (20,000 to
                                               25,000 by the
                                               register tally)
=========================  ==================  ==================

The whole block comes to 171,992 standard cells (8 x 16,587 + 39,296) and 32 SRAMs, against
188,000 planned. The only flops with an asynchronous reset are the four ``DFFASRHQNx1`` of
the two reset synchronizers at the top. SLVT stays far below its 28% share at both levels,
so synthesis was given all three flavours without a restriction.

The partition is 75% of its planned size at a depth of 8. The combining buffers hold 1,578
of its flops and the read paths 812, and the round input register holds 1,297.

The top is more than three times its plan and well above the register tally. Its flops
match the tally (store port 3,206, picker with the round register 2,575, read port 2,433,
intake 1,408, error log 384, ring node, its bridge and the configuration synchronizers
317), but its logic does not. A second run that kept the top's modules apart, only to
count them, put the intake at 14,949 cells (the pair matrices of 496 lane pairs and the
distinct-row counts), the picker at 12,520 (grant, round contents and credits), the store
port at 7,295 and the read port at 4,985. Note that the top's 39,293 logic cells are above
the 36,000 that the specification's planned size of 24,000 cells allows a synthesized
netlist, so the size check will fail at the top until the intake and picker shrink.

Worst paths
-----------

By synthesis's own estimate of the layout (wires, clock tree and port buffers), each level
meets 1,111 ps with 4 to 5 ps to spare. Synthesis trades spare time for area, so the small
margin is expected. The latest paths by that estimate are:

* partition: bank 1's drain choice into the read-modify-write merge and the Hsiao encoder
  (``u_buffer.entry_valid`` to ``u_port.write_check``). The entry choice fans out to 44 and
  then 73 loads before the five XOR levels of the encoder.
* top: the rows-left update, from the skid's head select ``u_store_port.decode_sel``
  (fan-out 59, then 32 per bit) through the intake's distinct-row counts into
  ``u_picker.rows_left``.

``make synth-paths`` times each netlist at SS with its functional SDC, ideal clocks and no
wire parasitics (``build/LEVEL/synth/worst_paths.rpt``). Its slacks are upper bounds until
placement. The top is linked to the partition's netlist there.

==========================  =========  =======  ============================================
group                       arrival    slack    worst path
                            (ps)       (ps)
==========================  =========  =======  ============================================
picker loop                 673.9      +377.2   ``u_picker.pend[4]`` to ``pend[30]``
picker, all ends            847.6      +196.5   ``u_store_port.decode_sel`` to
                                                ``u_picker.rows_left[7][4]``
SRAM read to syndrome       656.8      +391.1   bank 1's data macro to ``syndrome_value[3]``
correction and merge        561.4      +486.3   ``syndrome_value[0]`` to ``merge_uncorr``
drain, merge and encode     806.3      +241.7   ``rq_valid[1]`` pin to ``u_port.write_valid``
read request pin            921.5      +141.5   ``rq_valid[0]`` pin to ``entry_merged[0][3]``
partition reset pin         1,061.7    -30.7    ``rst_n`` pin to the SRAM's ``ce_in``
round register to spine     295.5      +728.8   ``u_picker.rnd_valid`` to ``u_part0``
spine to read port          174.5      +878.4   ``u_part5`` response to ``spine_corr[11]``
==========================  =========  =======  ============================================

The picker's one-cycle loop and the read path fit the 1,081 ps left by the uncertainty with
room. What limits the partition is its own input pins: ``rst_n`` drives the synchronous reset
of about 4,000 flops and gates the SRAM enables, and ``rq_valid`` goes straight into the bank
port's grant. Without buffering, the ``rst_n`` net misses the SRAM's 50 ps setup by 31 ps,
and the estimate, which buffers it, leaves 123 ps. The placement flow must build the ``rst_n``
tree before timing repair.

Spine budgets of the partition
------------------------------

Every partition input comes from a top register at the spine centre, and every output goes
to one, with only the spine wire between them. The top's share of a path is the register's
clock-to-output plus the longest wire, and the partition keeps the rest of the 1,111 ps.

==============================  ==========  ==========  =========================================
port                            top's part  partition   derivation of the top's part
                                (ps)        (ps)
==============================  ==========  ==========  =========================================
inputs (``rnd_*``, ``rq_*``,    460         651         70 (DFFHQNx2 LVT at SS) + 370 (390 um at
``cfg_*``, ``rst_n``,                                   95 ps per 100 um, buffered every 60 um),
``scan_in``)                                            with the 5% late derate
outputs (``crd_return``,        400         711         370 of wire + 15 of setup, with the
``rs_*``, ``evt_*``)                                    derate
``scan_out`` (func)             780         331         560 of wire to the top's south edge
                                                        (590 um) + the 222 that the top keeps at
                                                        its scan ports (20%)
all ports (shift)               4,000       6,000       40% of the 10 ns shift period
==============================  ==========  ==========  =========================================

Early sign-off and proofs
-------------------------

``signoff run signoff/wcb_partition.toml --early build/wcb_partition/synth/synth.v`` passed
lock, sdc, constrained and exceptions (9,458 timed endpoints, 2 exceptions). For the top,
the committed configuration stops at its layout export (``ORD-2013``, no LEF master for
``wcb_partition``). A private copy with the ``[[macro]]`` and ``[[timing.port]]`` entries
listed below passed all four checks (14 exceptions, 432 excepted endpoints). With a
partition abstract from the layout trials in ``build/pnr-scratch`` as the macro's ``lef``
and ``lib``, all 19 items of constrained passed, with 44,360 endpoints timed.

On the netlists that the early runs exported, and with the private entries, the checks
rtl, equiv and crossings passed at both levels. rtl left 19 of 13,034 compare points of the
partition and 85 of 42,923 of the top to random cycles (the error counters' additions and
the syndrome registers). structure failed only on the scan ports, which are constant or
unread until the chains are stitched in layout.

``make equiv-partition`` proved the partition's netlist equal to its RTL in 7 s, with
``scan_en`` held at 0 and the scan outputs removed from both. A copy of the netlist with one
XNOR2 turned into an XOR2 failed, as it must. A copy with 20 flops swapped for scan flops,
four short chains to ``scan_out`` and a tap and a filler cell passed. The top's netlist was
also proved equal to its RTL in a one-off job, with the partitions as boxes, both clocks,
and the x of the clear sequence's row choice taken as free.

Entries for the sign-off configurations
---------------------------------------

Beyond its committed entries the partition needs only the ``[[inserted]]`` entry below. The
top needs all of these, tried in private copies under ``build/syn-scratch``:

* ``[[macro]]`` ``wcb_partition`` with the partition's ``lef`` and per-corner ``lib``.
* ``[[timing.port]]`` entries, in this order:

  - ``scan_in*`` and ``scan_out*`` in ``func``, ``input_pct`` and ``output_pct`` [0, 20],
  - ``*`` in ``func`` with the driver and load only (clocks, resets and ``scan_en``),
  - ``*`` in ``shift``, ``input_pct`` and ``output_pct`` [0, 40], with the driver and load.

* ``[[crossing]]`` entries:

  - ``reset`` from ``rst_n`` and ``ring_rst_n``,
  - ``synchroniser`` from the ring node's configuration registers (``corr_en``,
    ``drain_threshold``, ``inj_*``), ``arm_req`` and ``req_toggle``, and from
    ``u_config_sync.arm_seen`` and ``u_ring_bridge.req_seen``,
  - ``qualified`` from ``u_ring_node.req_write``, ``req_addr`` and ``req_set``,
  - ``qualified`` from ``u_ring_bridge.core_data``.

* ``[[inserted]]`` at both levels: ``hold = { scan_en = 0 }``, ``ports = ["scan_in*",
  "scan_out*"]``, ``stage = "layout"``.

No ``[[allow]]`` or ``[[retimed]]`` entry was needed.

Not checked
-----------

No wire parasitics were extracted, hold was not timed, and the SRAMs have typical views
only, so every slack here is an estimate. The top's early run into the partitions rested
on a trial abstract, not on a view built from this netlist. The size check and the
testbench were not run on these netlists.
