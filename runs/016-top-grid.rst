The top's grid over the partitions
==================================

Sign-off read the frozen top's static IR drop at 3.00% (VDD, at the centre of ``u_part4``)
and 3.33% (VSS, at the centre of ``u_part2``) against the top's 1.5%. The check gives each
partition the power of its own run (36.4 mW) and joins it to the grid at the centre of
each of the partition's 16 M6 straps a rail, about 3.2 mA a strap. The old grid was laid
from the die: its M7 straps fell 0.5 to 7 um from a partition's centre column, the
partition's 0.288 um straps cost about 1.3 ohm per um, and the M7 straps then carried the
current to M8 straps 21.6 um apart. We redesigned the top's grid for that current and made
two attempts, cheapest first. Each was routed and judged by sign-off's ir check alone
(``--only ir``, own output folder) with the partition's sign-off report in place.

Attempt A: the grid laid from the partitions
--------------------------------------------

The top's M7 straps over each partition come from a grid of the partition's own: VDD over
its centre column, VSS 0.704 um to each side (the closest that the grid generator keeps,
0.16 um apart), and both rails on the old 10.8 um pitch from there. M8 became one pattern
of 1.152 um straps on 4.32 um, VDD and VSS alternating, that runs straight above the
partitions' M6 straps of the same rail. The lower row is mirrored, so the upper row was
set down 1.2 um from the north edge to where its straps fall within 0.024 um of the lower
row's. At the centre of a partition the current now rises through a V6 array of 28 cuts
and a V7 array of 105 cuts into M8. M9 stayed at 1.6 um on 21.6 um.

Attempt B: M8 and M9 as dense as power-only layers allow
--------------------------------------------------------

A's voltage map showed the drop in M8, between the partition centres and the M9 straps,
which lay 10 um away from ``u_part6``'s centre column on each side::

    u_part0,VDD,M1,80.0820,268.0560,0.694752
    M6,389.3940,47.7120,M6,390.0800,47.7120,1.618e-03     (VSS, u_part6 centre, to the flank strap)

B keeps A's M7 and M8 and makes M9 as dense as its 1 um wide-metal spacing allows:
1.402 um straps on 4.806 um a rail. To put a VDD M9 strap over every partition's centre
column, the columns now stand on one pitch of 153.792 um (32 M9 pitches, 89 of the
partition's 1.728 um pin steps), centred in the die, so the channels are 7.452 um each
(they were 7.452, 9.180 and 7.452 um). The die is unchanged.

Attempt C, wider partition straps, was not run, because A and B both passed.

Results
-------

======================================  ======================  ==================  ==================
figure                                  frozen top (07481be)    attempt A           attempt B
======================================  ======================  ==================  ==================
sign-off ir, VDD                        3.00% at u_part4        0.75% at u_part0    0.21% at u_part0
sign-off ir, VSS                        3.33% at u_part2        0.89% at u_part6    0.41% at u_part5
stand-in (make ir-top), VDD / VSS       0.66% / 0.54%           0.16% / 0.19%       0.14% / 0.14%
stand-in with the partition's 0.25%     0.91% / 0.79%           0.41% / 0.44%       0.39% / 0.39%
setup at SS, ECO stage                  +10.3 ps                +2.4 ps             +11.6 ps
hold, ECO stage                         +10.0 ps                +10.4 ps            +10.0 ps
overflow, last global route             1,077 (0)               979 (0)             1,154 (0)
router violations                       0                       0                   0
======================================  ======================  ==================  ==================

In B every partition centre reads alike, 1.44 mV on VDD and 2.89 mV on VSS, since all
eight see the same grid. VSS reads higher because its M9 straps stand 2.4 um to each side
of the centre column. The lines of the two runs::

    A  pass drop/VDD: 0.74971 % (at most 1.5), 5.25 mV at u_part0 (80.082, 268.056)
    A  pass drop/VSS: 0.89157 % (at most 1.5), 6.24 mV at u_part6 (389.394, 45.552)
    B  pass drop/VDD: 0.20543 % (at most 1.5), 1.44 mV at u_part0 (81.81, 268.056)
    B  pass drop/VSS: 0.41314 % (at most 1.5), 2.89 mV at u_part5 (235.602, 45.552)

A first run of each read 0.15% and 0.27% (A), 0.14% and 0.14% (B) with a total power of
45.6 mW: the build folder of the attempt had no sign-off report of the partition, and the
check counted the partitions at 0 W without a note. The runs above had the report and
counted 336 mW.

B is the frozen top. Its ir figure is for the database before the input hold padding
below; the padding adds hold buffers and no supply wiring.

Flat hold at the store and read inputs
--------------------------------------

With B, ``make flat-timing`` failed at FF on 1,745 store and read inputs::

    FAIL build/wcb_top/flat/func_FF.rpt: hold wns -7.1 ps
    st_addr[28] -> u_store_port.g_entry[0].addr[28]   -7.1 ps (flat)   +10.0 ps (top alone)

The port budgets count from the clock's mean register arrival. Timed alone, the top
takes the mean of its own registers. Flat, the mean includes the partitions' 44,664
registers and lies about 17 ps earlier at FF, so an input arrives 17 ps earlier against
the same capture edge. The frozen top passed at +6.1 ps only because its store registers'
clock happened to arrive earlier. The ECO stage now pads the core inputs with 20 ps more
hold margin than the top alone asks for (``eco_input_hold`` in the top's settings), and
flat hold at FF reads +10.0 ps. The top now holds 27,052 hold buffers against the frozen
top's 17,148.

What-if at 10% more M2 to M4 capacitance
----------------------------------------

========================  ==============  ==========  ==========  ==========
check                     frozen top      A           B, frozen   aim
========================  ==============  ==========  ==========  ==========
top alone, setup at SS    --              -15.6 ps    -10.8 ps    > 0
flat func, setup at SS    -0.4 ps         -15.9 ps    -11.2 ps    > 0
flat func, hold at FF     +5.5 ps         -3.2 ps     +10.0 ps    > 0
========================  ==============  ==========  ==========  ==========

The worst path is the round bus from the round register (``u_picker.g_data[7]``) to
``u_part0``'s round input register, the longest wire of the spine. The miss stays listed as ``what-if.top.setup``; the kit-update ECO
repairs with the updated kit's own capacitance and reads +11.7 ps on B.

The top's cells by kind
-----------------------

``scripts/cell_kinds.py`` on the ECO netlists (installed kit):

==========================  ============  ============  ===========
kind                        frozen top    B, frozen     partition
==========================  ============  ============  ===========
logic from synthesis        38,422        38,067        21,094
logic rebuilt by repair     925           1,489         695
round-bus repeaters         41,180        42,062        0
read-return repeaters       16,068        15,091        2
other repeaters             35,366        35,106        2,325
hold buffers                17,148        27,052        1,914
clock tree                  719           678           562
port buffers                2,152         2,100         1,520
ties                        4             4             49
placed cells                151,984       161,639       28,161
==========================  ============  ============  ===========

A repeater's bus is the pin that its output reaches through buffers and inverters: a
partition's ``rnd_*`` pin for the round bus, an ``rs_*`` or ``rd_rsp_*`` pin or the read
port's spine and output registers for the read return. The other repeaters lie mostly on
the store path into the round register (about 11,800 feed ``u_picker``). The frozen top
counts 151,984 here against 151,985 in the earlier figures; the difference was not found.

Clock skew
----------

Sign-off reads the partition's skew at 34.2 ps against the tree builder's aim of 25 ps.
Three BUFx4 leaves (``clkbuf_5_1__f``, ``clkbuf_5_14__f``, ``clkbuf_5_26__f``) also feed
the four SRAM clock buffers, and their registers arrive at 265 to 274 ps against a mean
of 253 ps. Without the SRAM buffers the tree reads 14.5 ps, and a BUFx12f on each of those
feeds gives 19.0 ps in a what-if on the final database, with hold into the SRAMs at FF up
from +21.9 to +32.7 ps. That change rebuilds the frozen partition and every level after it,
so it was left for a later change of the partition.

The frozen top's tree met its aim at the clock tree stage (24.8 ps). Routing put the trunk
on M6 and M7, which extracts 10 to 20% below the tree builder's estimate, so registers
300 to 400 um from the root, the east read-port registers among them, arrive 31 to 34 ps
earlier, while the picker's gated round registers at the centre stay late. Timing reads
the real arrivals, so the skew is inside every slack. Both skews stay listed against the
layout's own aims; the requirements set no skew limit.

Sign-off's clocks check on B
----------------------------

A run of sign-off's clocks check alone on the frozen top (B with the input hold padding)
failed on clock slew, which the frozen top before the grid change met::

    fail slew/func/TT: 66.349 ps (at most 60), u_store_port.g_entry[0].data[113]$_DFF_P_/CLK; 30 of 10378 pins over
    pass port_skew/func/SS/clk 0.02338 ns (at most 0.05555), ... 0 of 4437 port registers over

It read the clock skew at 45.2 ps (39.5 ps before) and the latency at 473 ps. The slew
miss stands in signoff/pending; its cause has not been read from the tree yet.

The release attempt
-------------------

A clean clone at ``c735b81`` ran ``make -j2 signoff`` with ``--release --record`` for every
sign-off run. It built both levels and the views of both kits and then stopped at the
partition's first run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Before it stopped, the ECO stage of each kit found the rebuilt databases equal to
``signoff/frozen/`` (``eco/eco.def, eco/eco.v match signoff/frozen/wcb_top.md5``, and
the same for the partition), so the frozen top rebuilds exactly from a clean checkout, and
both manifests named ``# commit c735b819622e874791874794e24ad952e2b36ac1`` with nothing
changed, since the views now come before any sign-off run. A release run compares the
figures with ``runs/signoff.csv`` and cannot write them. The
flow now records in ``make signoff`` and runs the release bars afterwards
(``make release``), once the recorded figures are committed. Neither ran again in this
round.

Not run
-------

Attempt C. A full sign-off of B: only its ir and clocks checks ran, so its other checks,
the updated kit's sign-off of the top and the release bars are still to run. The ir
figures above are for B before the input hold padding, which added hold buffers and no
supply wiring.
