Area and timing of the top's store path
========================================

The first synthesis put the top at 39,296 standard cells, 9% above the 36,000 that the
planned 24,000 allow a synthesized netlist, with its latest path running from the skid's
head select ``u_store_port.decode_sel`` through the intake's pair compares and distinct-row
counts into ``u_picker.rows_left``. We made three attempts on the intake, the picker and the
store port. Two RTL changes were kept, and a stronger synthesis effort was tried in a
private copy of the script. The top still exceeds its limit, by 2,752 cells.

Every figure comes from ``make synth-top`` into ``build/toparea/synthN``, whose RTL included
the package's ``COMBINE_DEPTH`` of 15 that stood uncommitted in the tree at the time. That is
why the starting point is 39,226 and not 39,296. Per-unit counts come from a private run that
kept the three modules apart, only to count them.

Attempts
--------

1. Clear data zeroed at the head select (``a9069e5``). The store port cleared the data of a
   clear warp with one AND gate per bit at the entry input (1,024 of the store port's 1,113
   ``AND2``). Each entry now keeps one clear bit, and the head select, which is an AND-OR of
   the two entries anyway, takes it into its two select terms. The gates went, and the store
   port fell from 7,289 to 6,341 cells.

2. Distinct rows counted one cycle later (``46a044f``). The intake registers its "first lane
   of its row in its bank" bit per lane (32 flops) in place of the six-bit count per bank. In
   a warp's first cycle the picker counts the rows of each bank from these bits and the
   registered lane banks, and from then on the rows-left register counts down as before. The
   retire rule is unchanged, because the count, the take and every retire and hold term are
   exact in each cycle and come from registers only. The path from the head select now ends
   at the intake register, and the latest path starts at an intake register. It costs 512
   cells, because the picker has to decode the registered banks again. A variant that gave
   the retire and hold terms a tree saturated at three rows, keeping the exact count for the
   rows-left register alone, cost another 1,010 cells and ended later by the path report, so
   it was dropped.

3. Higher synthesis effort (not committed). The mapped netlist leaves little to recover by
   sizing: only 1,252 of about 27,000 logic cells are above the smallest drive, and 88% are
   RVT. The count is set by the structure, and the next effort level above the script's
   default restructures more. It saved 224 cells in 50 s instead of 26 s, with the clock met
   with 0 ps to spare by the estimate. The goal that weighs area alone built the same netlist
   as the default. We would raise the effort in the synthesis script for the top only, for a
   gain of 0.6%.

Figures
-------

==========================  ==========  ==========  ==========  ==============
figure                      start       after 1     after 2     2, higher
                                                                effort
==========================  ==========  ==========  ==========  ==============
logic                       21,792      20,802      21,224      21,243
inverters                   7,050       7,052       7,109       6,866
flops                       10,343      10,345      10,378      10,378
standard cells              39,226      38,240      38,752      38,528
intake (apart)              14,738                  12,715
store port (apart)          7,289                   6,341
picker (apart)              12,548                  15,235
estimate's spare time (ps)  0           0           11          0
==========================  ==========  ==========  ==========  ==============

The latest path by the estimate moved off the skid's head select::

  start:   Path from u_store_port.decode_sel$_SDFF_PP0_/QN to u_picker.rows_left[12][4]$_SDFF_PP0_/D: ... slack 0.088
  after 2: Path from u_intake.lane_bank[20]$_DFF_P_/QN to u_store_port.room_q$_SDFF_PP0_/D: ... slack 11.283

``make synth-paths`` (ideal clocks, no wires) gives these worst arrivals in ps:

=================  =====================================  =====================================
group              start                                  after 2
=================  =====================================  =====================================
picker loop        701.3                                  630.4
picker, all ends   845.0, head select to ``rows_left``    834.8, ``lane_bank`` to
                                                          ``credits_full_q``
store port         792.5, head select to ``ready_q``      837.3, ``lane_bank`` to ``room_q``
intake             474.9                                  687.0, head select to ``lane_first``
=================  =====================================  =====================================

The worst arrival fell by 8 ps only, because the count and the retire terms now sit in one
cycle behind the registered banks. The gain is that no path runs from the head select
through the compares and the count any more, and the head select's own paths end at the
intake register with 364 ps to spare. Because synthesis spends any spare time on area,
these arrivals compare only roughly between builds.

Each kept change passed the testbench at 1.111 ns in every run but ``resets``, which fails
with the unchanged RTL too, and ``workload`` still gives ``store_bytes_per_cycle`` 128.0.

What still exceeds
------------------

The top stays 2,752 cells (7.6%) above 36,000, or 2,528 with the higher effort. What is left
is structure that the function needs. The intake holds 496 pair compares of 12 bits, mapped
as about 6,000 XNOR terms, and 1,440 flops. The picker's round register drives the
partitions from 2,304 flops whose inverted outputs each need an inverter, and the row of each
bank's winner is a 32-way select of 128 bits. The store port is mainly its two entries
(3,206 flops) and the head and decode selects. A further 128 select cells could go if the
skid kept a pending bit per lane in place of the active bit, because the intake reads the
mask only for that.

The equivalence of the new netlists to their RTL, placement and the clear warp's zeroed
data under a deliberately broken select were not checked in this run.
