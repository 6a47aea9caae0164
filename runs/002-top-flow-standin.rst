Top flow and spine track use on stand-ins
=========================================

The top was placed from the real top RTL as it stood (every module but the partition),
synthesized in ``build/pnr-scratch`` with ``wcb_partition`` as a black box, and with the
abstract and SS timing view of the stand-in partition of run 001. The top's SDC was not yet
written, so a short one of our own gave both clocks and the port budgets of the store and
read ports. The netlist had 39,817 cells and 10,341 registers.

The die is 547.6 x 273.8 um, set by four stand-in partitions of 126.9 um with 8 um channels
and 8 um edges. The spine runs from y = 72.6 to 201.2 um (128.5 um). The store port's 1,603
pins sit on the west edge beside the spine at 0.080 um (0.160 um on each of M4 and M6), the
read port's 1,217 on the east edge, the ring, clock and reset around the north centre
channel and the test ports around the south one.

==============================  ==================
figure                          placed (SS)
==============================  ==================
utilization (with partitions)   52.6 %
cells                           115,026 (26 % LVT,
                                11.7 % SLVT)
worst setup slack               +92.5 ps
first global route overflow     0 (22.2 % of the
                                M2 to M7 tracks)
scan chains                     10,092 flops in 8
                                core segments, 189
                                in the ring chain
run time                        55 s
==============================  ==================

Track use across the spine, 10 um west of the centre, from the first global route's guides
(``make spine-tracks``)::

    cut at x = 263.34 um, spine 72.63 to 201.15 um
    layer    wires  tracks    use
    M2         947    3333  28.4%
    M4        1060    2678  39.6%
    M6         601    2008  29.9%
    all       2608    8019  32.5%

So about 2,600 wires cross there, half the 5,100 that the floorplan's count expects, and a
third of the tracks are in use. The worst setup path at the top comes out of a partition's
``evt_uncorr`` and through five repair buffers to the error log, because the stand-in's view
puts the partition's outputs late (733 ps).

Unchecked: the partition's size, its view and the top's SDC are stand-ins, so neither the
slack nor the track use is the design's yet. The spine figure will be taken again from the
real netlists before the picker's place is settled.
