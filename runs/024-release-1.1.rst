Release 1.1
===========

Release 1.1 is commit ``010936a``. Its four sign-off configurations ran under the
release bars (``signoff run --release``), in which nothing may be open, and each read
``SIGNOFF PASS``. The design, constraints, layout scripts, testbench and frozen databases
are those of the build of record of the recovered top at ``d24fcb0`` (record "The
recovered top: kit-update slew fix and the build of record"). From ``d24fcb0`` to
``010936a`` changed: the recorded figures (``runs/signoff.csv``, ``e1b98ba``), the view
script, which now counts the ECO stage among the stages after the clock tree
(``47a914d``), the top's abstract targets in the layout make include (``d90ef36``) and
documents. Sign-off reads none of the view script's output.

How it ran
----------

``make -j2 release THREADS=8 RELEASE_ARGS="-j 8"`` ran at ``010936a`` in a fresh clone
with an empty build folder, beside the main checkout so that sign-off's lock check finds
the locked limits, after CI's install steps (``apt-get install make python3 gcc g++
tcl``) and with an empty HOME, on 24 December 2026 from 15:22:46 UTC. make ended with
exit status 0 at 17:50:59 UTC, after 148 minutes.

The build synthesized both levels, took them to their final databases and ran the
kit-update ECO of both. The rebuilt databases equal ``signoff/frozen/``: the partition's
``final.def`` ``e8d0b228320423b1b3e8ff2f3d93e82a`` and ``final.v``
``7cb11a3d3c505a19503fd7a0ae2785e5``, the top's ``eco.def``
``80c97dbf45c21eadd08042ce1bf9b19a`` and ``eco.v`` ``2cf4204d6fb9f748abc7d78640824328``.
The kit-update ECO gave the same databases as the build of record (the top's
``kit_eco.def`` ``99c9ad30...`` and ``kit_eco.v`` ``41d3d088...``, the partition's
``de4a9835...`` and ``b67570a4...``). ``make handoff`` then wrote 22 files for each kit
before any sign-off run; both manifests name ``# commit
010936a7c46a30630901fe87f1728c7f6c389e36`` with nothing changed.

Release verdicts
----------------

=====================  ===============================  ======  ======  ==========  =======  ========
configuration          release verdict                  setup   hold    power (mW)  IR drop  finished
=====================  ===============================  ======  ======  ==========  =======  ========
wcb_partition          SIGNOFF PASS, 29 checks passed   +78.2   +10.3   36.36       0.25%    15:48
wcb_partition_kit      SIGNOFF PASS, 30 checks passed   +53.4   +10.7   36.33       0.24%    16:03
wcb_top                SIGNOFF PASS, 30 checks passed   +29.6   +8.0    326.56      0.41%    16:48
wcb_top_kit            SIGNOFF PASS, 31 checks passed   +38.0   +8.7    327.48      0.41%    17:50
=====================  ===============================  ======  ======  ==========  =======  ========

Slack is in ps, setup at SS and hold at FF. The last lines of the four runs::

    SIGNOFF PASS wcb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_partition_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wcb_top_kit: 31 passed; not applicable: antenna, rebuilt, faults

Beside the checks of the build of record, the release runs passed two more:

- lock: ``0 of 6 locked files are missing or changed`` (the testbench among them),
  ``0 pending rows are not on the locked list`` and, on the installed kit, ``0 locked
  limits files of this name are not included``. The build of record read N/A here.
- record: the figures equal ``runs/signoff.csv`` as the build of record wrote them (16
  of 16 items in the partition on both kits, 17 of 17 at the top on both kits).

At the top, levels passed on the partition's release verdict of the same GDS and RTL
(``build/signoff/wcb_partition/report.json says PASS``, and ``wcb_partition_kit``'s on
the updated kit). On the updated kit, frozen passed at both levels (5 of 5: ports, clock
tree, pins, pin order and outline kept from the installed kit's databases).

The top's sign-off figures of the release, on the installed kit: clock slew at TT 38.0 ps
(limit 60), port window 17.9 ps at SS (limit 55.6), skew 35.2 ps, insertion delay
501.7 ps, 94,139 placed cells without taps or fill, IR drop 0.21% (VDD) and 0.41% (VSS)
with the partitions' current. On the updated kit: 39.0 ps, 18.9 ps, 37.4 ps, 504.4 ps and
94,168 cells, IR drop 0.21% and 0.41%. Every figure equals the build of record's. The
one mutant that survives at the top is the ring bridge's (``rtl/wcb_ring_core_bridge.sv:55``,
the reset condition of ``core_data``), listed in the README with review R3-5.

The hand-off
------------

The release's hand-off carries the top's timing views with propagated clocks on both
kits, from the view script of ``47a914d``. The installed kit's top views equal, byte for
byte, those from which the integration notes ("Timing views of release 1.1") compare the
port arcs of both releases against the 450, 400 and 500 ps budgets (``wcb_top_SS.lib``
MD5 ``162de3b516007daa060826d77c7dd309``, ``wcb_top_FF.lib``
``df45715658aa57533695c4ca90fa07ee``). Release 1.0's hand-off and that of the build of
record at ``d24fcb0`` carry the top's installed-kit views with ideal clocks; the
integration notes say so.

What stays listed
-----------------

The release bars judge sign-off's checks, and none was open. signoff/pending holds four
rows under the project's own keys, which ``make targets`` and ``make what-if`` print as
open and which no sign-off check reads: the clock skew of both levels against the tree
builder's aims (34.2 and 35.2 ps on the installed kit against 25 and 30 ps; the
requirements set no skew limit) and the what-if round-bus miss at 10% more M2 to M4
capacitance (+2.7 ps for the top alone, -2.8 ps flat), in two rows
(``what-if.top.setup`` and ``targets.top.what_if``), with three attempts behind it. No
'tool:' row is left.

Own checks on the released databases
------------------------------------

The project's own checks ran on the release build's databases in the same clone at
``010936a``, from 17:53 to 17:58 UTC on 24 December 2026, with ``make -j1 -o signoff-top
-o signoff-top-kit signoff-checks signoff-checks-kit THREADS=8`` (``-o`` on the sign-off
targets, so that sign-off did not run again), with an empty HOME. make ended with exit
status 0. A first try with ``-j2`` started the updated kit's checks first, and its
targets failed on the installed kit's what-if report, not yet written (``missing: ...
build/what_if/flat_func_FF.rpt``, ``targets: FAIL (1 failed, 2 open, of 20)``): the
updated kit's checks had no dependency on the installed kit's, which ``make -j2
signoff`` kept in order only because the updated kit's top sign-off outlasts them.
Commit ``068102b`` declares that dependency.

On the installed kit: scan shift passed (4 chains in the partition, 9 at the top), the
four-state runs of the RTL and of the partition's netlist passed (``XCHECK PASS``),
write latency passed (worst 53 cycles; 5,138 reads answered after 8 cycles), flat timing
met every mode and corner (func +12.9 ps setup at SS and +8.8 ps hold at FF), the IR
stand-in read 0.14% (VDD) and 0.12% (VSS), and the top's netlist was proved equal to the
RTL (``EQUIVALENT``, exit 0). ``make what-if`` read ``OPEN (1 of 18 open, listed in
signoff/pending)``: the partition at +42.6 ps setup and +11.5 ps hold, the top at +2.7 ps
alone and -2.8 ps flat on the round bus. ``make targets`` read ``OPEN (3 of 20 open,
listed in signoff/pending)``: the two clock skew rows and the what-if aim; the top's
94,139 placed cells (aim at most 110,000), its own power of 35.70 mW (aim at most
41.2 mW) and the SLVT share of 2.9% passed.

On the updated kit: no banned cell in either level's ECO netlist or DEF (63,990 and
473,171 instances), both ECO netlists proved equal to the RTL, scan shift (4 and 9
chains) and the four-state run of the ECO netlist passed, flat timing met every mode and
corner (+10.8 ps setup at SS and +9.6 ps hold at FF in func), the IR stand-in read 0.14%
and 0.12%, and ``make targets`` read the same three listed rows as open (34.4 and 37.4 ps
of skew, the what-if aim). Every figure equals the build of record's at ``d24fcb0``.

Later commits
-------------

- ``855343b``: ``scripts/port_arcs.py`` takes each view's mean clock arrival
  (``--arrival``) into its margins, and CI runs its cases; the integration notes' table
  of both releases comes out to the figures taken by hand before.
- ``068102b``: the dependency of the updated kit's own checks on the installed kit's,
  above.

Neither changes a database, a constraint or a sign-off input, so the release's figures
stand for both.
