The top's area and power: first attempt
=======================================

Attempt 1 takes away the two causes that the baseline (record "The top's area and power:
baseline of release 1.0") found at the routing stage: the crosstalk cures, which buffered
every net into or over a partition, and hold padding on estimated arrivals. Its trial
builds ran from release 1.0's synthesized netlist and floorplan with the flow of commit
``2c3b57d`` and trial settings (``FLOW_TRIAL``), each stage with 8 threads, in a build
folder of their own beside the partition of record. None of them is frozen.

Trials
------

=====  ========================================================  ======================  ===========  ================  ===============================================================
trial  change                                                    placed cells            GR overflow  ECO setup / hold  outcome
=====  ========================================================  ======================  ===========  ================  ===============================================================
a1     crosstalk cures off                                       78,399 after placement  5,811        --                detailed routing stalled at about 400 faults; stopped
a2     a1, every bus net on M4 to M7                             81,307 after placement  4,620        --                as a1, and 14,774 hold buffers at the clock tree stage; stopped
a3     a1, density 0.35, hold on global routes with delay cells  97,732                  1,898        +13.9 / +10.1     routed clean; 48 slew misses after extraction
=====  ========================================================  ======================  ===========  ================  ===============================================================

Overflow is the first global route's, in tracks (release 1.0: 1,154).

- a1. With the cures off (``repair_crosstalk 0``), placement held 78,399 cells against
  115,639, but global routing overflowed 5,811 tracks and detailed routing stalled at
  about 400 faults after 13 iterations, all in one box at x = 225 to 250 um, y = 100 to
  175 um. The box held 11,931 cells, 8,111 of them the intake's comparators
  (``OAI22xp33``, ``OAI221xp5``), packed at the placement density of 0.55 under the
  spine's busiest crossing: the round bus westwards, the store path eastwards and the
  read return. The run was stopped.
- a2. Every round-bus, read-return and store-port net on M4 to M7 through the placement
  hook (``net_layers``) made the wires faster and the hold padding larger: 14,774 hold
  buffers at the clock tree stage against a1's 9,398, with the same hot spot. Stopped.
- a3. A density of 0.35 spread the comparators (overflow 1,898, detailed routing clean in
  218 s). Hold was left to the routing stage, on global routes that carry the clock
  tree's real layers (``cts_hold_repair 0``), and delay cells were allowed in hold repair
  alone (``hold_cells``, HB1xp67 to HB4xp67 in RVT and LVT): 10,427 hold buffers there and
  60 in the ECO stage.

Figures of a3
-------------

Cells and power by kind. Power is sign-off's (``signoff run signoff/wcb_top.toml --only
power`` on a3's ECO database with the partition of record; the partitions enter at 0, so
the total is the top's own):

=========================================  =================  ===============  ==============  ============
kind                                       release 1.0 cells  attempt 1 cells  release 1.0 mW  attempt 1 mW
=========================================  =================  ===============  ==============  ============
logic from synthesis                       38,057             37,575           6.95            8.37
logic rebuilt by repair                    1,489              1,089            0.02            0.06
round-bus repeaters                        42,062             22,800           21.29           16.02
read-return repeaters                      15,091             4,727            2.38            1.28
other repeaters                            35,106             14,706           8.21            6.10
hold buffers                               27,017             10,599           3.00            0.48
clock tree                                 678                749              3.63            3.71
port buffers                               2,102              5,483            0.29            0.71
ties                                       4                  4                0.00            0.00
placed cells, no taps or fill / own power  161,606            97,732           45.76           36.74
=========================================  =================  ===============  ==============  ============

Hold buffers by the endpoint group that they pad:

=============================  =====  ==========  ======
group                          data   scan shift  all
=============================  =====  ==========  ======
store entries                  4,161  2,484       6,645
read inputs                    298    0           298
round bus into the partitions  0      0           0
read return                    459    1,695       2,154
the rest                       943    559         1,502
total                          5,861  4,738       10,599
=============================  =====  ==========  ======

Timing in ps:

=====================================  =============  =============================
figure                                 release 1.0    attempt 1 (a3)
=====================================  =============  =============================
setup, ECO stage's extraction (SS)     +11.6          +13.9
hold, ECO stage's extraction           +10.1          +10.1
flat setup / hold                      +11.1 / +10.1  +13.9 / +6.0
what-if, top alone / flat              -10.8 / -11.2  -3.8 / -3.8
slew misses in the ECO stage's report  0              48 (worst 380 ps against 320)
=====================================  =============  =============================

Layout: ``doc/figures/wcb_top_attempt1_routed.png`` (the ECO database, drawn by
``scripts/picture.tcl`` as ``make picture-routed`` draws the top).

Why attempt 2
-------------

- The 48 slew misses (up to 380 ps against 320) stand on nets routed round the
  partitions' pin rows. The cures had kept the edges of every such net sharp, so the
  detours never showed; without them a tiny repeater can meet a wire three times as long
  as the global route had it.
- The store inputs stay over-padded: on ``st_data[5]`` to
  ``u_store_port.g_entry[0].data[5]`` the ECO database holds hold at FF by +51.3 ps
  against a margin of 10, after four delay cells (123 ps). The routing stage padded on
  an input launch from the register nearest the mean and a capture about 45 ps after
  it; each store input needs about 50 ps at FF.
- The what-if miss moved to ``u_store_port.g_entry[1].addr[116]`` to
  ``u_store_port.room_q`` (-3.8 ps): the store entries' clock came 95 ps after
  ``room_q``'s at SS. The entries' registers are clocked at or after the mean arrival.
