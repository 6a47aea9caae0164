First full sign-off of both levels
==================================

Both levels were rebuilt from the RTL at ``2d0e086`` with 8 threads: the partition from
synthesis to GDS and its three timing views in about a minute, the top to GDS in about
four. The top's final stage read -29.1 ps at SS on one path, from the round register
``u_picker.g_data[7].data[76]`` through 20 small buffers to ``u_part0/rnd_data[972]``.
A new ECO stage on the routed database swapped 29 cells on that path to SLVT, with equal
footprints so that no wire moved, and reached +10.4 ps (SLVT share 24.6%).

==================================  ============  ============
figure                              partition     top (ECO)
==================================  ============  ============
setup WNS at SS (ps)                +88.4         +10.4
hold WNS (ps)                       +4.5          +3.9
router violations                   0             0
verdict                             SIGNOFF PASS  SIGNOFF FAIL
==================================  ============  ============

The partition's first run failed only gatesim: the picker's checks fired at the first edge
from a random start, because the core reset comes from flops without a reset pin. The
checks now start at the first reset, and the second run, with ``--record``, passed every
check. The top's run failed gatesim on the same cause in the partitions' checks (mended at
``5b52f1f`` and not rerun), and size, equiv, rtl, power, ir, clocks and levels, each
listed in ``signoff/pending``. Its drc, lvs, routing, slack, electrical, crossings,
mutants and coverage checks passed.

The project's own checks passed on this layout: scan shift (4 and 9 chains), the
four-state runs, the write latency run and flat timing (func at SS +10.4 ps setup, +2.2 ps
hold at FF). The floorplan check first called partition chain 1 broken at 860 flops, since
it did not follow the kit's CKINVDC inverters that repair had put on the chain; with that
mended all four chains trace.
