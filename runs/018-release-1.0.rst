Release 1.0
===========

Release 1.0 is commit ``66813d8``. Its four sign-off configurations ran under the
release bars (``signoff run --release``), in which nothing may be open, and each read
``SIGNOFF PASS``. The design, constraints, layout scripts, testbench and frozen databases
are those of the build of record at ``cfe5bc7`` (record "The top's clock slew and port
buffers, and the build of record"). From ``cfe5bc7`` to ``66813d8`` only documents, the
recorded figures (``runs/signoff.csv``), the pending list and the make rule of the
release itself changed.

How it ran
----------

``make -j2 release THREADS=8 RELEASE_ARGS="-j 8"`` ran at ``66813d8`` in a fresh clone
with an empty build folder, after CI's install steps (``apt-get install make python3 gcc
g++ tcl``) and with an empty HOME, on 23 December 2026 from 21:28 UTC. The clone stood
where sign-off's lock check finds the locked limits, which the build of record's clone
did not. ``make release`` builds both kits' views as ``make signoff`` does, then runs each
configuration with ``--release`` into the folder where ``make signoff`` writes its
report, since the top's levels check reads the partition's verdict there. The partition's
runs go beside the top's; the updated kit's top waits for the installed kit's. make ended
with exit status 0 at 00:38 UTC on 24 December, after 190 minutes.

The build synthesized both levels, took them to their final databases and ran the
kit-update ECO of both. The ECO stage found the rebuilt DEF and netlist of both levels
equal to ``signoff/frozen/`` (the top's ``eco.def`` ``007bc29ebf2f554244602e5cb7f7bd60``
and ``eco.v`` ``95d2f8222c1047f25ce13a87f6dbd39a``), so the released databases are the
frozen ones. ``make handoff`` then wrote 22 files for each kit, at 21:38 (installed) and
21:42 (updated), before any sign-off run; both manifests name
``# commit 66813d8e8d92dbb5f0910b0cb813e889dfc3bf12`` with nothing changed.

Release verdicts
----------------

=====================  ===============================  ======  ======  ==========  =======  =========
configuration          release verdict                  setup   hold    power (mW)  IR drop  finished
=====================  ===============================  ======  ======  ==========  =======  =========
wcb_partition          SIGNOFF PASS, 29 checks passed   +78.2   +10.3   36.36       0.25%    21:55
wcb_partition_kit      SIGNOFF PASS, 30 checks passed   +53.4   +10.7   36.33       0.24%    22:10
wcb_top                SIGNOFF PASS, 30 checks passed   +28.7   +9.9    336.63      0.41%    23:18
wcb_top_kit            SIGNOFF PASS, 31 checks passed   +30.7   +9.9    337.67      0.41%    00:38
=====================  ===============================  ======  ======  ==========  =======  =========

Slack is in ps, setup at SS and hold at FF. The last lines of the four runs::

    SIGNOFF PASS wcb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_partition_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wcb_top_kit: 31 passed; not applicable: antenna, rebuilt, faults

Beside the checks of the build of record, the release runs passed two more:

- lock: ``0 of 2 locked files are missing or changed`` and ``0 locked limits files of
  this name are not included``. The build of record read N/A here.
- record: the figures equal ``runs/signoff.csv`` as the build of record wrote them (16
  of 16 items in the partition on both kits, 17 of 17 at the top on the installed kit,
  17 of 17 on the updated kit).

At the top, levels passed on the partition's release verdict of the same GDS and RTL.
Not applicable were: frozen on the installed kit ("the configuration freezes nothing"),
antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), faults (no
fault is listed) and levels in the partition (no hardened block inside it).

The top's sign-off figures of the release, on the installed kit: clock slew at TT 48.8 ps
(limit 60), skew 44.9 ps, insertion delay 473 ps, 161,606 placed cells without taps or
fill; IR drop 0.41% with the partitions' current. On the updated kit: 49.8 ps, 45.9 ps,
475 ps and 161,607 cells, with frozen passing (5 of 5: ports, clock tree, pins, pin
order and outline kept from the installed kit's top). The one mutant that survives at the
top is the ring bridge's (``rtl/wcb_ring_core_bridge.sv:55``, the reset condition of
``core_data``), listed in the README with review R3-5.

What stays listed
-----------------

The release bars judge sign-off's checks, and none was open. signoff/pending holds three
rows under the project's own keys, which ``make targets`` and ``make what-if`` print as
open and which no sign-off check reads: the clock skew of both levels against the tree
builder's aims (34.2 and 44.9 ps against 25 and 30 ps; the requirements set no skew
limit) and the what-if round-bus miss at 10% more M2 to M4 capacitance (-10.8 ps alone,
-11.2 ps flat). No 'tool:' row is left.

Own checks on the released databases
------------------------------------

The project's own checks ran on the release build's databases at commit ``a490e1e``,
whose only changes after the release are the write-latency check in the team's
simulator and the cell kinds script (below). On the installed kit, from 00:00 UTC on
24 December 2026: scan shift passed (4 chains of 1,395 and 1,396 flops in the partition,
9 chains at the top), the four-state runs of the RTL and of the partition's netlist
passed, write latency passed (1,621 of 8,133 rounds checked, 5,138 reads answered after
8 cycles), flat timing met every mode and corner (func +11.1 ps setup at SS and +10.1 ps
hold at FF), the IR stand-in read 0.14% on each rail (0.39% with the partition),
``make targets`` read ``OPEN (2 of 17 open, listed in signoff/pending)``, and the top's
netlist was proved equal to the RTL (``EQUIVALENT``, exit 0).
``make what-if`` read ``OPEN (2 of 18 open, listed in signoff/pending)``: the partition
at +42.6 ps setup and +11.5 ps hold, the top at -10.8 ps alone and -11.2 ps flat on the
round bus.

On the updated kit, after its top's release run: no banned cell in either level's ECO
netlist or DEF (63,990 and 587,376 instances), both ECO netlists proved equal to the RTL,
scan shift (4 and 9 chains) and the four-state run of the ECO netlist passed, flat timing
met every mode and corner (+8.6 ps setup at SS and +10.2 ps hold at FF in func), the IR
stand-in read 0.14% on each rail (0.38% with the partition), and ``make targets`` read
the same two listed misses as open (34.4 and 45.9 ps of skew). The own checks ran from
the commit's make targets one by one (``make -o`` on the sign-off targets, so that sign-off
did not run again) in a second clone at ``a490e1e`` over the release build's folder. Every
figure equals the build of record's except write latency, whose counts come from the other
simulator's traffic.

The top's cells by kind
-----------------------

``scripts/cell_kinds.py`` on the released top's netlist (installed kit), with the ECO
edits stage's two port buffers now counted as port buffers:

==============================  ========
kind                            cells
==============================  ========
logic from synthesis            38,057
logic rebuilt by repair         1,489
round-bus repeaters             42,062
read-return repeaters           15,091
other repeaters                 35,106
hold buffers                    27,017
clock tree                      678
port buffers                    2,102
ties                            4
other                           0
placed cells, no taps or fill   161,606
taps                            13,940
fill and decap                  411,779
==============================  ========

Later commits
-------------

- ``48d53c0``: the write-latency check runs its bench in the team's four-state simulator,
  as the scan and X checks do, instead of an open simulator. On the RTL it passes. On the
  bad input of ``tests/cases/latency_extra_round_register.patch``, built with
  ``LATENCY_FLAGS=--no-assert``, it fails with 6,243 errors, the first ``bank 0 row 16
  has no entry after its merge`` at edge 32. The two simulators draw different random
  traffic from the same seed (8,183 rounds and 7,000 reads in the open simulator against
  8,133 and 5,138), so the counts differ from the earlier records.
- ``a490e1e``: the cell kinds script counts the ECO edits stage's port buffers
  (``port_buffer<n>``), which it had counted as other.

Neither changes a database, a constraint or a sign-off input, so the release's figures
stand for both.
