The project's own checks, first runs
====================================

Sign-off measures most targets. Four checks of our own cover the rest, and ``make checks``
runs them: a scan shift through every chain, a four-state run in which no control output is
unknown after reset, the write and read latency against the bound of the interface
specification (section Write latency), and the layout targets that the sign-off report does
not hold. Each was first seen to fail on a bad input of its own. Flat timing across the
hierarchy is a separate check and is not covered here.

============================  =====================================================
target                        what it runs
============================  =====================================================
``make scan-partition``       chains traced in the partition's final netlist, then
                              shifted in the simulator at 10 ns
``make scan-top``             the same on the top's final netlist with the
                              partition's netlist inside it
``make xcheck``               ``tests/xcheck_tb.sv`` in the four-state simulator on the
                              RTL, then with the partition's netlist in the top's RTL
``make write-latency``        ``tests/write_latency_tb.sv`` in Verilator
``make targets``              ``scripts/check_targets.py`` on both sign-off reports
============================  =====================================================

Cell models for the netlist runs are written from the kit's typical Liberty files by
``scripts/liberty_models.py``: functions for the gates, the ``ff`` group for the flops and
a latch on the low phase for the clock gate, whose test pin opens it in shift. The SRAMs
use the testbench models.


Scan shift
----------

The chains are found from the netlist alone. A trace starts at ``scan_in[k]`` and follows
buffers and inverters to the single next ``SI`` pin, through the flop to its ``QN``, and so
on to ``scan_out[k]``. At the top a partition pin ``scan_in[i]`` stands for that chain of
the partition, traced in its own netlist. A branch, a dead end, a loop or a chain with no
flop fails, and so does a scan flop that no chain reaches. The testbench holds ``scan_en``
at 1, runs every clock at the 10 ns shift period, and shifts a fixed pseudo-random pattern
into each chain. After exactly the chain's length, 256 bits must come out of ``scan_out[k]``,
inverted when the chain has an odd number of inversions.

=========================================  ======  ================  ===========  ======
netlist                                    chain   flops             inverts      result
=========================================  ======  ================  ===========  ======
partition ``final/final.v`` (06:28)        0 to 3  1,395 each        yes          pass
top ``place/place.v``, stand-in            0 to 7  6,842 (6,840      no           pass
                                                   for chain 4)
top ``place/place.v``, stand-in            8       189               yes          pass
=========================================  ======  ================  ===========  ======

A top chain is its own segment (1,262 flops, 1,260 in chain 4) followed by the four chains
of its partition. The top's final netlist does not exist yet, because the top is still
being routed. ``make scan-top`` fails until it does, and was run on the placed netlist with
``SCAN_TOP_NETLIST=build/wcb_top/place/place.v`` only to try the rule. An earlier partition
layout with chains of 1,052 flops also passed.

Bad inputs. A copy of the partition netlist with one ``SI`` tied to 0 fails in the trace::

    1      24       0      255    255  FAIL broken: net _04026_ leads to nothing
    scan flops on no chain: 1371

A copy with one flop's ``SE`` tied to 0, which the trace cannot see, fails in the
simulation (chain 3: 124 of 256 bits wrong).


Four states after reset
-----------------------

The testbench drops both resets just after time 0 (so that the synchronizers see an edge),
holds them for four ring cycles with both clocks running and every input idle, and releases
them. From then on it samples every control output on each falling edge of its clock:
``st_ready``, ``st_idle``, ``rd_ready``, ``rd_rsp_valid``, ``rd_rsp_corr``,
``rd_rsp_uncorr``, ``ring_in_ready`` and ``ring_out_valid``. After 200 idle cycles it writes
CLEAR over the ring, waits 700 cycles, and reads every bank. Read data and ring data must be
known whenever their valid is 1. The RTL's assertions are held off until the resets have
ended, because registers without a reset are unknown until then.

==========================================  =======  =========  ============  ======
design                                      samples  responses  clear cycles  result
==========================================  =======  =========  ============  ======
RTL                                         957      16         268           pass
top RTL with the partition's final netlist  957      16         268           pass
==========================================  =======  =========  ============  ======

Bad input. With ``tests/cases/xcheck_ready_without_reset.patch`` (the store port's ready
register left out of the reset) applied to a copy of the RTL::

    XCHECK 40.0 ns: st_ready is X
    XCHECK FAIL, 1 errors


Write and read latency
----------------------

The testbench runs single unit-stride warps through idle banks, back-to-back warps to the
same rows, column warps of 16 rounds with a unit-stride warp behind each, partial rows
with full rows written over them while they drain, and 300 random warps with reads on the
same banks at 10% to 60% of the cycles. It follows every round from its warp's acceptance
edge A to its issue edge I at the round register and, for each round that covers all 8
bytes of its row, to its write edge W at the bank's SRAM (the first write of that row from
I + 5 on). The bank terms are counted at the SRAM port. D_capture is a write of the row at
M + 1, D_rmw comes from a read-modify-write read of the row between M − 2 and M + 1, and the
N terms are the read-port reads and other writes from M + 2 + D_capture + D_rmw to W − 1.
The port's reads are told apart by the read requests accepted three edges before. The check
fails when W − I − 5 differs from the sum of the bank terms, when W − A exceeds the whole
bound, when a round through an idle bank (every term 0) takes other than 7 cycles, or when
the picker leaves a bank out of a round while it has a credit. Every read must be answered
exactly 8 cycles after its acceptance.

On the RTL at commit ``fd64848`` (depth 15) it passed. Of 7,480 rounds, 906 covered a full
row.

======  ======  ======  ======  ======  ======  ======  ======  =======  =======
W − A   7       8       9       10      11-15   16-21   22      23-29    30-38
======  ======  ======  ======  ======  ======  ======  ======  =======  =======
rounds  426     75      23      44      97      52      127     47       15
======  ======  ======  ======  ======  ======  ======  ======  =======  =======

All 426 rounds through an idle bank were written 7 cycles after acceptance. The worst round
took 38 cycles, every one of them accounted for::

    LATENCY worst: 38 cycles (bank 9 row 12, A 777, I 791, W 815, j-1 12, R_earlier 0,
      W_credit 0, D_capture 0, D_rmw 0, N_reads 10, N_rmw+N_lower 9)

Reads: 7,607 answered, every one after 8 cycles.

Bad input. ``tests/cases/latency_extra_round_register.patch`` adds a second round input
register in the partition. Built as it is, the run stops at the RTL's own credit-balance
assertion, because the top's credit count no longer matches. Built with
``LATENCY_FLAGS=--no-assert`` so that our check is the one that decides, it fails with
1,145 errors, 240 of the idle-bank rounds taking 8 cycles::

    LATENCY error at edge 2042: bank 0 row 16: I 29, W 35, bank part 6 against j-1 0, ...
    LATENCY error at edge 2042: bank 0 row 16 through an idle bank written after 8 cycles
    LATENCY FAIL, 1145 errors

The check does not tell N_rmw from N_lower, nor that a write ahead of the round was of a
lower-numbered entry. It counts every other write at the counted edges, so an edge taken by
a write in the wrong order would pass. Rounds that become full only by merging into a
partial entry are not checked, nor are picker terms in which a warp waited for credits
before its first round, since no run at depth 15 ran out of credits.


Layout targets
--------------

``scripts/check_targets.py`` reads ``build/signoff/NAME/report.json`` of each level, the
final netlists, the top's final DEF, the partition's LEF and the layout settings. Neither
level has a full sign-off report there yet, so ``make targets`` fails with 14 of its 16
rows missing. The partition's SLVT share (0.7% of 28,320 cells) and starting utilization
(48%) pass.

Run on what exists (the partition's routed sign-off report of 05:53, which predates the
depth-15 layout, and the top's placed DEF and netlist)::

    partition  SLVT share of cells         0.7% of 28320           <= 28%         pass
    top        SLVT share of cells         8.1% of 115319          <= 28%         pass
    partition  outline width:height        137.16 x 69.66 um = 1.969  2:1 within 1%  FAIL
    top        channel between partitions  7.020 to 8.748 um (6 channels)  <= 10 um  pass
    partition  starting utilization        48% (layout setting)    48%            pass
    partition  final utilization           57.1%                   reported       pass
    partition  static IR drop              missing: figure ir_drop_pct            FAIL
    partition  clock skew                  21.3 ps                 <= 25 ps       pass
    partition  clock insertion delay       192.4 ps                reported       pass

The partition's core is exactly 2:1 (135 by 67.5 um), but the 1.08 um margin on every side
makes the die 1.969:1, 1.5% off the 2:1 outline. The outline target fails until the core
aspect is set so that the die is 2:1. Neither report has ``ir_drop_pct``, because power and
IR have not run on either level. The skew limits are the layout settings (``cts_max_skew``,
25 ps in the partition and 30 ps at the top), for the specification gives none.

Bad input. A copy of the partition's report with ``clock_skew_ns`` set to 0.040 and
``utilisation_pct`` removed fails both rows (``clock skew 40.0 ps ... FAIL``, ``final
utilization missing``).


Not run yet
-----------

* ``make scan-top`` on the top's final netlist, which does not exist yet.
* ``make targets`` with both sign-off reports. It needs the partition's and the top's full
  sign-off runs, with power and IR, under ``build/signoff``.
