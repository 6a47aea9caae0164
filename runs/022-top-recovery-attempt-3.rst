The top's area and power: third attempt
=======================================

Attempt 3 takes on attempt 2's flat what-if miss (-2.8 ps) on the round bus to
``u_part0`` (record "The top's area and power: second attempt") as design review DR-15
plans it: the far round-bus segments go up to the layers that the kit update's
capacitance leaves alone. A routing hook (``route_layers``, setting ``far_bus_layers``)
walks every round-bus net from the partitions' ``rnd_*`` pins back through the repeaters,
before global routing, and holds to a layer range the nets whose pins all lie in the far
columns. The trials ran from attempt 2's clock tree stage (trial a8), each stage with 8
threads. None of them routed.

=====  ====================================================================  ===============  ===========================================  =======================
trial  far segments held by the routing hook                                 nets held        router violations after detailed routing     outcome
=====  ====================================================================  ===============  ===========================================  =======================
a9     round bus west of x = 158.4 um and east of x = 466.2 um on M6 and M7  5,779 of 24,373  171,852 (routing stage), 50,517 (ECO stage)  does not route
a13    round bus west of x = 158.4 um (to u_part0 and u_part4) on M6 and M7  2,672 of 12,474  144,383 (routing stage)                      does not route; stopped
a14    the same nets on M5 and M6                                            2,672 of 12,474  140,929 (routing stage)                      does not route; stopped
=====  ====================================================================  ===============  ===========================================  =======================

- a9 held both far columns. Global routing overflowed 2,475 tracks, about as attempt 2,
  but detailed routing ended its rounds with 171,852 violations, 51% of them shorts and
  28% end-of-line rules. The script that ran the trials printed each stage's end but did
  not read the router's count, so a9's timing (+20.8 ps at the ECO stage, what-if +9.2
  ps alone and +7.9 ps flat) and three ECO variants built on it (a10 to a12, with slew
  rounds in the ECO edits stage and no buffer under x4 in the ECO's slew repairs) were
  judged on wires that do not exist as drawn. For a while a12 was taken as the recovered
  top: commit ``17d10a1`` froze it and a build of record started; both were undone
  (commit ``af3181e``) once the router's count was read, with the build stopped at the
  top's routing stage. a9 to a12's figures are not results and are not used anywhere.
- a13 held only the segments to ``u_part0`` and ``u_part4``, which set the flat miss: the
  same failure. Its shorts lie on the held nets where they meet the partitions: for
  ``net693`` at x = 8.6 to 8.9 um, y = 67.1 um on M4, M5 and M6, inside ``u_part4``, whose
  abstract blocks M1 to M6 there.
- a14 held the same nets to M5 and M6, to keep them off M7 over the partitions: 140,929
  violations, again mostly shorts on the held nets.

Outcome
-------

The flow keeps no layer range (commit ``a4c7300`` takes the settings back to attempt 2's,
and the hook stays, unused). The frozen top is attempt 2's (trial a8), and the what-if aim
stays open: +2.7 ps for the top alone and -2.8 ps flat at 10% more M2 to M4 capacitance,
on the round bus to ``u_part0``, listed in ``signoff/pending`` as ``what-if.top.setup``
and ``targets.top.what_if`` with these three attempts behind it. What limits it: about
300 um of the round bus to the far column runs on M2 to M4 behind small repeaters, and
the router's layer ranges, the one means tried of lifting it to M5 to M7, leave the held
nets unroutable where they turn down into the partitions' pins.
