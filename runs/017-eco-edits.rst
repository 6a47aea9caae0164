The top's clock slew and port buffers, and the build of record
==============================================================

The frozen top of ``c735b81`` (the grid of run 016) left one sign-off item open: the
clocks check read 66.3 ps of clock slew at TT on 30 registers of the store port's first
entry, against 60 ps. A first build of record from a clean checkout (``e79fb2a``) then
showed a second miss on the same top, in the electrical check. Both are now mended by
scripted edits of the routed top, in an ECO edits stage of their own ahead of the ECO
stage, so that the ECO stage's repairs read parasitics extracted from the edited wires.

Clock slew at the store port
----------------------------

The 30 registers hang on one leaf, ``clkbuf_leaf_19__11813_`` (BUFx12f), behind the clock
gate of ``g_entry[0]``. Read on the frozen top with sign-off's TT parasitics, the leaf's
own output slew was 26 ps, and its wire took that to 57 to 66 ps at the registers:

==============================  ===================  ===================
leaf net                        before               after the edit
==============================  ===================  ===================
driver to sinks' centre         14.5 um              0
wire length                     104.5 um             45.9 um
worst sink slew, TT             66.3 ps (sign-off)   23.3 ps (router)
worst sink slew, SS             73.6 ps (router)     29.9 ps (router)
==============================  ===================  ===================

The tree builder had put the leaf at the centre of its registers at the clock tree stage,
and the legalizer then moved it 14 um west, to x = 10.1 um, just outside the store band
(x from 11.08 um). The store band is an inclusive region that holds the store port's
entries, and the legalizer keeps cells that are not members out of a region. The tree
builder makes none of its buffers a member, so every leaf of a banded register group
stands outside its band: 169 leaves stand more than 6 um from their sinks' centre, most
of them at 28 to 45 ps, and only this one, whose 30 registers lie deepest in the band, was
over the limit. Moving the leaf alone in a trial put it back where it was ("no place was
free nearer"); made a member of the store region, it went to the centre.

The edit: every clock leaf whose sinks read more than 60 ps of clock slew at SS (the
repair corners' worst; 73.6 ps at SS went with 66.3 ps at TT here) joins its sinks' region
when they all lie in one, and moves to their centre; route_changes legalizes it and
routes its input and output nets again. At 60 ps it moves two leaves: the store port
leaf, and ``clkbuf_leaf_86_clknet_spine`` (4 sinks, 64.4 ps at SS, not in a region), which
moved 4 um and reads 53.9 ps. The limit is set from the one leaf over sign-off's bar, with
room for the TT to SS ratio; it was not swept.

Port buffers
------------

The build of record at ``e79fb2a`` failed sign-off's electrical check on the top::

    FAIL  electrical   12 of 13 items passed, 928 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rd_req_valid[13], rd_req_valid[7]

In the placed and clock tree netlists each of those inputs drives a repair buffer
(``rebuffer64494`` for ``rd_req_valid[13]``); the setup repair at global route took those
buffers away, and the ports met an OAI21 and an AND3 directly from the route stage on.
The frozen top before the grid change had its buffers there. The edit gives each input
whose net reaches logic other than a buffer, and each output driven by logic other than a
buffer, a BUFx2 at the port; the two ports got one each.

The ECO edits stage
-------------------

``flow/lib/eco_edits.tcl`` opens the final stage with its parasitics, makes the edits that
the level's ``eco_edits`` names (the top: ``clock_leaves port_buffers``), legalizes and
routes the changed nets, saves the database, and then extracts and writes the
parasitics that the ECO stage reads. Runs on the frozen top of ``c735b81`` with 8
threads (build folder of run 016, stages from the final stage on):

===========================================  ===============  ===============
figure                                       before           after
===========================================  ===============  ===============
ECO stage setup at SS / hold at FF (ps)      +11.6 / +10.0    +11.6 / +10.1
flat timing func, setup SS / hold FF (ps)    +11.1 / +10.0    +11.1 / +10.1
kit-update ECO setup / hold (ps)             +11.7 / +10.0    +8.6 / +10.2
what-if, top alone / flat (ps)               -10.8 / -11.2    -10.8 / -11.2
sign-off clocks, alone                       FAIL, 66.3 ps    PASS (16 of 16)
sign-off electrical, alone                   --               PASS (13 of 13)
===========================================  ===============  ===============

The clocks check ran at commit ``c24b23d`` (the clock edit alone, 2,721 s), the
electrical check at ``d4f1621``, each with ``--only`` and its own output folder. The new
frozen checksums are in ``signoff/frozen/wcb_top.md5``.

Build of record
---------------

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran twice in a fresh clone
with an empty build folder, after CI's install steps (``apt-get install make python3 gcc
g++ tcl``) and with an empty HOME.

The first, at ``e79fb2a`` (the clock edit alone) from 15:53 UTC on 23 December 2026,
signed off the partition on both kits (``SIGNOFF PASS``, 27 and 28 checks) and failed the
top on the installed kit in one check, electrical (port buffers, above): 27 checks
passed, among them clocks (16 of 16), ir (0.21% VDD at ``u_part0``, 0.41% VSS at
``u_part5``), drc, lvs and routing. make stopped there, as it should without ``-k``.

The second, at ``cfe5bc7`` from 17:36 UTC, rebuilt both frozen databases exactly (the
kit-update ECO found both DEFs and netlists equal to ``signoff/frozen/``) and ran to its
end in 185 minutes with exit status 0:

=====================  ==============================  ==========  =========  ==========  ==========
configuration          verdict                         setup (ps)  hold (ps)  power (mW)  IR drop
=====================  ==============================  ==========  =========  ==========  ==========
wcb_partition          SIGNOFF PASS, 27 checks         +78.2       +10.3      36.36       0.25%
wcb_partition_kit      SIGNOFF PASS, 28 checks         +53.4       +10.7      36.33       0.24%
wcb_top                SIGNOFF PASS, 28 checks         +28.7       +9.9       336.63      0.41%
wcb_top_kit            SIGNOFF PASS, 29 checks         +30.7       +9.9       337.67      0.41%
=====================  ==============================  ==========  =========  ==========  ==========

Checks not applicable were: lock ("there is no ../shared/lock, so nothing was compared":
the clone stood outside the folder that holds the lock, so this build did not compare
it; ``signoff lock`` in the working tree at ``af9e9db`` read ``LOCK PASS``, 0 of 2 locked
files missing or changed), frozen on the installed kit ("the configuration freezes
nothing"), antenna (the kit has no antenna rules), rebuilt, faults and record (the
figures were written, not compared), and levels in the partition. The release runs are to
stand where the lock is found. The top's clock slew at
TT reads 48.8 ps (limit 60), its skew 44.9 ps and its insertion delay 473 ps.

The project's own checks of the installed kit passed or printed their listed misses as
open: scan shift, the four-state runs, write latency, flat timing (+11.1 ps setup at SS,
+10.1 ps hold at FF in func, shift met), the IR stand-in (0.14% on each rail, 0.39% with
the partition), ``make targets`` (2 of 17 open: clock skew of both levels against the
tree builder's aims), ``make what-if`` (2 of 18 open: -10.8 ps alone and -11.2 ps flat on
the round bus to ``u_part0``) and the top's equivalence proof. On the updated kit no banned
cell is left in either level's ECO netlist or DEF, both ECO netlists are proved equal to
the RTL, scan shift (4 and 9 chains) and the four-state run of the ECO netlist pass,
flat timing reads +8.6 ps (func at SS) and +10.2 ps (hold at FF) with shift met, the IR
stand-in reads 0.14% on each rail, and ``make targets`` prints the same two misses as
open (34.4 and 45.9 ps of skew). ``make handoff`` wrote both kits' views with manifests
that name ``# commit cfe5bc7a985b5662f606b3dec4dbc155dff1fe10`` with nothing changed, since
it ran before any sign-off. ``--record`` then rewrote ``runs/signoff.csv``, which
``af9e9db`` commits.

Release 1.0 follows: ``make release`` runs the four configurations with ``--release`` on
these committed figures. It has not run yet.
