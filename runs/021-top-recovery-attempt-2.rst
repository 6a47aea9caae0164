The top's area and power: second attempt
========================================

Attempt 2 starts from attempt 1 (record "The top's area and power: first attempt") and
takes on what that attempt read: the slew misses beside the partitions' pin rows, the
store inputs' hold padding and the late store entries. Its trials ran as attempt 1's, from
release 1.0's synthesized netlist with trial settings over the flow of the day, each stage
with 8 threads; none is frozen.

Trials
------

=====  =================================================================================================================  ===========  ================  ===========  =============================================================================
trial  change on top of attempt 1                                                                                         GR overflow  ECO setup / hold  slew misses  outcome
=====  =================================================================================================================  ===========  ================  ===========  =============================================================================
a4     store entries' clock gates off one tree buffer                                                                     --           -17.6 / +9.6      49           entries 8 ps before the mean at FF; read request to u_part4 over a 49 fF wire
a6     a4, HB4xp67 store port buffers, port buffers kept, slew margin 20% on global routes, slew repair in the ECO stage  1,555        -56.1 / +10.2     12           read return from u_part4: a BUFx2 on 51 fF
a7     a6, slew margin 40%, setup repair after the ECO's slew repair                                                      1,555        -60.9 / +10.2     25           round bus to u_part4: 180 um of wire for 51 um, beside the pin edge
a8     a7, rows within 8 um of the partitions' pin edges taken out                                                        2,555        +13.6 / +10.0     0            kept as attempt 2
=====  =================================================================================================================  ===========  ================  ===========  =============================================================================

Setup and hold in ps, at the ECO stage's own extraction; overflow as in attempt 1.

- Store entries' clock (DR-16). The tree builder balances each entry's clock gate by
  buffers that drive nothing but the next buffer or the gate. With one of them taken out
  above the gates (``early_clock_gates``, ``flow/wcb_top/clock.tcl``), the entries' 3,202
  registers came in at 295 ps at FF against a mean of 303 ps (a3: 314 against 310), and
  at SS 14 ps before the mean, inside the clocks check's port window of 55.6 ps. The tree
  of a8, built anew with the same edit, brings the entries in at the mean (298.1 and
  299.8 ps at FF against 299.9 ps, 497.7 and 499.5 ps at SS against 498.1 ps), so in the
  frozen top the edit gains little; it stays in the flow, as it takes a cell out and adds
  none.
- Store inputs' hold (DR-16). Each store input needs about 50 ps of padding at FF, which
  one HB4xp67 gives (44.5 to 51.6 ps in the chains of a3 and a4). Their port buffers became HB4xp67
  (``port_buffer_cells``): the store entries' data hold buffers fell from 4,161 (a3) to
  1,206 (a6) and 3,537 (a8). The ECO edits stage now counts a delay cell at a port as its
  buffer; before, it had put a BUFx2 beside each of them.
- Slew (a6, a7). Margins of 20% and then 40% on global routes and a slew repair on the
  extracted wires of the ECO stage cut the misses but not the detours. The worst paths
  ran through a BUFx2 or INVx1 on 43 to 51 fF, placed at y = 82.6 to 89.6 um beside the
  bottom partitions' pin edge at 81.2 um, whose wire was routed over 180 um (M2 to M7) for
  51 um of distance.
- Pin edges (a8). Each partition's 1,500 pins stand about ten to the micron along its
  spine edge, on M3 and M5, and the wires into them fill the horizontal tracks just inside
  the spine. The rows within 8 um of those edges were taken out at the floorplan
  (``pin_edge_keepout``; a soft blockage had kept out the placer but not the repairs'
  6,144 buffers). Global routes then read -31 ps of setup instead of -223 ps, and the ECO
  stage's report held no slew miss.

Figures of a8
-------------

Cells and power by kind, power from sign-off's power check on a8's ECO database (the top's
own, as in attempt 1):

=========================================  ===============  ===============  ============  ============
kind                                       attempt 1 cells  attempt 2 cells  attempt 1 mW  attempt 2 mW
=========================================  ===============  ===============  ============  ============
logic from synthesis                       37,575           37,017           8.37          8.34
logic rebuilt by repair                    1,089            1,839            0.06          0.11
round-bus repeaters                        22,800           22,598           16.02         15.14
read-return repeaters                      4,727            4,625            1.28          1.32
other repeaters                            14,706           14,157           6.10          6.11
hold buffers                               10,599           10,199           0.48          0.46
clock tree                                 749              759              3.71          3.78
port buffers                               5,483            2,940            0.71          0.45
ties                                       4                5                0.00          0.00
placed cells, no taps or fill / own power  97,732           94,139           36.74         35.70
=========================================  ===============  ===============  ============  ============

Hold buffers by the endpoint group that they pad:

=============================  =====  ==========  ======
group                          data   scan shift  all
=============================  =====  ==========  ======
store entries                  3,537  2,945       6,482
read inputs                    230    0           230
round bus into the partitions  0      0           0
read return                    1,196  1,011       2,207
the rest                       682    598         1,280
total                          5,645  4,554       10,199
=============================  =====  ==========  ======

Timing in ps:

=====================================  =============  ==============  ==============
figure                                 release 1.0    attempt 1 (a3)  attempt 2 (a8)
=====================================  =============  ==============  ==============
setup, ECO stage's extraction (SS)     +11.6          +13.9           +13.6
hold, ECO stage's extraction           +10.1          +10.1           +10.0
flat setup / hold                      +11.1 / +10.1  +13.9 / +6.0    +12.9 / +8.8
what-if, top alone / flat              -10.8 / -11.2  -3.8 / -3.8     +2.7 / -2.8
slew misses in the ECO stage's report  0              48              0
=====================================  =============  ==============  ==============

Layout: ``doc/figures/wcb_top_attempt2_routed.png``, the same database that
``doc/figures/wcb_top_routed.png`` (``make picture-routed``) now draws.

The frozen top
--------------

Trial a8 is the frozen top. ``make eco-top`` with the flow of commit ``a4c7300``, 8
threads, rebuilt it in the build folder with the same DEF and netlist
(``80c97dbf45c21eadd08042ce1bf9b19a`` and ``2cf4204d6fb9f748abc7d78640824328``), which
``signoff/frozen/wcb_top.md5`` holds from commit ``f9b1f87`` on. Its routing, ECO edits and
ECO stages each end with no router violation. Attempt 3 (next record) did not route, so
attempt 2 is the recovered top of this work.

Why attempt 3
-------------

The flat what-if misses by 2.8 ps on the round bus from ``u_picker.g_data[0].data[126]``
to ``u_part0``'s ``round_data[126]``: about 300 um of M2 to M4 behind INVx1 and INVx2
repeaters, each 75 to 130 ps, the path that design review DR-15 names. The far segments
go up to M6 and M7, which the kit update's capacitance leaves alone.
