The top's IR drop with the partitions' current
==============================================

Sign-off's ir check at the top gives each partition the power of its own run (36.4 mW)
and joins it to the grid at one point on each of the partition's M6 straps, straight
above its centre. The voltage map of the run on the updated kit shows the current
reaching those points along the straps, from the top's M7 straps on either side::

    M6,389.8800,45.5520,M6,389.3940,45.5520    6.353e-03 A
    M6,379.0800,45.5520,M6,389.3940,45.5520    6.181e-04 A
    u_part4,VDD,M1,80.0820,43.3920,0.679031 V

A partition's straps are 0.288 um wide, about 1.3 ohm per um, and under u_part4 the
nearest of the top's straps with a source above it lies 7 um from the centre, so most of
the 21 mV that the check reads is drop along the partition's own M6. In the partition the
current leaves the straps at every crossing with its M5 grid, all over its area, and its
own run reads 0.25% for that. Even u_part6, whose centre lies 0.5 um from one of the top's
M7 straps with an M9 source above it, reads 0.6886 V (1.6%) in that model, so moving the
top's straps over the partition centres would not bring the check under 1.5%. The item
stays open with a reason that starts with 'tool:' (signoff/pending).

The stand-in
------------

``make ir-top`` now draws each partition's power through the top's own vias onto the
partition's straps, which is where its current enters it. It finds the M7-to-M6 vias of
each rail inside each partition's outline (208 or 224 a partition and rail), puts a
small sink on M6 under each, and gives each sink an equal share of the partition's power
from its sign-off report. The top's own cells take the SS corner's Liberty power at the
default activity, the layers take the flow's resistances, M8 and M9 those of the
extraction rules, and the sources are the top's M9 supply pins. The check fails above
1.5% at the top, or above 2% with the partition's own drop added.

==================  ===========  ===========  ========================================
kit                 VDD          VSS          with the partition's own drop
==================  ===========  ===========  ========================================
installed           0.66%        0.54%        0.91% and 0.79% (partition 0.25%)
updated             0.66%        0.54%        0.90% and 0.78% (partition 0.24%)
==================  ===========  ===========  ========================================

The check runs in the router, whose solver takes about 5 seconds a rail. The first version
of the script ran in OpenROAD, whose solver took about 4 minutes a rail, and read 0.65%
(VDD) and 0.63% (VSS) on the same inputs of both kits. The two solvers differ by 0.09
points on VSS, and the router warns that it guesses the resistance of V9 and the pad
layer, which lie above the M9 sources. Total power in the stand-in is 334 mW against
sign-off's 337 mW for the whole top. Given a partition report with three times the power,
the check read 1.99% and 1.62% and failed, as it should.

An equal share at each via is an assumption: it holds for a partition whose cells and
SRAMs draw evenly over its area. The check does not judge current density, and it does
not model the partition's grid, whose drop comes from the partition's own sign-off run.
