The recovered top: kit-update slew fix and the build of record
==============================================================

This record covers the build of record of the recovered top (record "The top's area and
power: second attempt", the frozen top from commit ``f9b1f87`` on), after two fixes that
the first build of record at ``f9b1f87`` called for. Release 1.1 is not cut yet: its
``make release`` run needs about three hours and had no room left in the session that
ran this build.

What failed at ``f9b1f87``
--------------------------

The build of record at ``f9b1f87`` (24 December 2026, 06:47 to 08:59 UTC, exit status 2)
signed off ``wcb_partition``, ``wcb_partition_kit`` and ``wcb_top``, and failed
``wcb_top_kit`` on sign-off's electrical check alone: four pins at 335 ps against the
320 ps slew limit in both modes at SS (``rebuffer176/A``, ``rebuffer177/A``,
``rebuffer175/A`` and ``rebuffer173/Y``). The own checks stopped at the layout targets,
which read the what-if reports before make had written them.

- Commit ``5bb74f3`` gave the kit-update ECO the level's slew repair
  (``repair_design -slew_margin`` with ``eco_slew_margin``, 10% at the top) before its
  setup repair, and made ``make signoff`` run the what-if timing before the targets. With
  it, the ECO repaired 31 slew misses, and a run of sign-off's electrical and slack checks
  alone on the rebuilt top still read the same four pins at 335.4 ps.
- The four pins lie on the scan enable's buffer tree: ``rebuffer173`` (INVxp33) drives
  three inverters over 5.4 fF of wire, nine repeaters below the port buffer of
  ``scan_en``. The functional constraints hold ``scan_en`` at 0 by case analysis, and
  the timer of the layout flow then gives those nets no slew (11.5 ps at the input of
  ``rebuffer173``, none at its output), so its repair never sees them; sign-off judges
  their slew in both modes. A probe on the kit-update database with the case analysis
  lifted read 374 ps at those pins and 17 pins over 320 ps, all on the scan enable's tree.
- Commit ``d24fcb0`` lifts the scan enable's case analysis for the kit-update ECO's slew
  repair and sets it again afterwards, to the value that the level's constraints give
  (``scan_enable_case`` in ``flow/lib/kit_eco.tcl``, which stops if the constraints give
  none). The repair then found 36 slew misses, resized 36 cells and inserted 28 buffers;
  the ECO's routing ended with no router violation. Sign-off's electrical check passed
  (13 of 13) and its slack check read +38.0 ps setup and +8.7 ps hold (42 of 42), in a run
  of those two checks alone on the main build folder.

The partition's kit-update database did not change (its DEF and netlist kept their
checksums, ``de4a9835...`` and ``b67570a4...``), since it sets no ``eco_slew_margin``.
The frozen top of the installed kit did not change either: its ECO stage reads no slew
miss in sign-off (electrical passed in both builds of record).

The build of record at ``d24fcb0``
----------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran at ``d24fcb0`` in a fresh
clone (``/work/bor2``, beside the main checkout) with an empty build folder, after CI's
install steps (``apt-get install make python3 gcc g++ tcl``) and with an empty HOME, on
24 December 2026 from 11:13:56 to 13:25:55 UTC (132 minutes), and ended with exit
status 0. The ECO stage of each level found the rebuilt DEF and netlist equal to
``signoff/frozen/``, and ``make handoff`` wrote both kits' views before any sign-off run;
both manifests name ``# commit d24fcb0d1c18f78717123f6f59f52e79868de692``.

=====================  ================================  ======  ======  ==========  =======
configuration          verdict                           setup   hold    power (mW)  IR drop
=====================  ================================  ======  ======  ==========  =======
wcb_partition          SIGNOFF PASS, 28 checks passed    +78.2   +10.3   36.36       0.25%
wcb_partition_kit      SIGNOFF PASS, 29 checks passed    +53.4   +10.7   36.33       0.24%
wcb_top                SIGNOFF PASS, 29 checks passed    +29.6   +8.0    326.56      0.41%
wcb_top_kit            SIGNOFF PASS, 30 checks passed    +38.0   +8.7    327.48      0.41%
=====================  ================================  ======  ======  ==========  =======

Slack in ps, setup at SS and hold at FF. The last lines of the four runs::

    SIGNOFF PASS wcb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_partition_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wcb_top_kit: 30 passed; not applicable: antenna, rebuilt, faults, record

A recorded run reads record as not applicable, and this clone's lock check found the
locked limits, as the release clone of release 1.0 did. ``runs/signoff.csv`` holds the
recorded figures; against the failing run of ``f9b1f87`` only ``wcb_top_kit``'s rows
changed (setup 38.1 to 38.0 ps, 94,139 to 94,168 cells, cell area, power and wire length
by a few parts in ten thousand). The top's kit-update DEF and netlist of this build equal
those of the main build folder from the same commit (``99c9ad30...`` and ``41d3d088...``).

The top's sign-off figures, installed and updated kit: clock slew at TT 38.0 and
39.0 ps (limit 60 ps), port window at SS 17.9 and 18.9 ps (limit 55.6 ps), IR drop 0.41%
on VSS on both (limit 1.5%), 94,139 and 94,168 placed cells without taps or fill.

The own checks
--------------

On the installed kit: scan shift passed (4 chains in the partition, 9 at the top), the
four-state runs of the RTL and of the partition's netlist passed, write latency passed
(1,621 of 8,133 rounds checked, 5,138 reads answered after 8 cycles), flat timing met
every mode and corner (func +12.9 ps setup at SS and +8.8 ps hold at FF), the IR stand-in
read 0.14% (VDD) and 0.12% (VSS) with 0.39% and 0.37% with the partition, and the top's
ECO netlist was proved equal to the RTL (``EQUIVALENT``, exit 0). ``make what-if`` read
``OPEN (1 of 18 open, listed in signoff/pending)``: the top at +2.7 ps alone and -2.8 ps
flat. ``make targets`` read ``OPEN (3 of 20 open, listed in signoff/pending)``: clock
skew 34.2 ps (partition) and 35.2 ps (top), and the what-if aim; the placed-cell aim
(94,139, at most 110,000) and the own-power aim (35.70 mW, at most 41.2 mW) passed, and
the top's SLVT share read 2.9%.

On the updated kit: no banned cell in either level's ECO netlist or DEF (63,990 and
473,171 instances), both ECO netlists proved equal to the RTL, scan shift (4 and 9
chains) and the four-state run of the ECO netlist passed, flat timing met every mode and
corner (func +10.8 ps setup at SS and +9.6 ps hold at FF), the IR stand-in read 0.14%
and 0.12% (0.38% and 0.36% with the partition), and ``make targets`` read the same three
listed misses as open (34.4 and 37.4 ps of skew, and the what-if aim); placed cells
94,168, own power 327.48 - 290.64 = 36.84 mW, SLVT share 3.0%.

Design review DR-17
-------------------

Timing against release 1.0, in ps (release 1.0 / this build):

===============================  =================  =================
figure                           installed kit      updated kit
===============================  =================  =================
top setup in sign-off            +28.7 / +29.6      +30.7 / +38.0
top hold in sign-off             +9.9 / +8.0        +9.9 / +8.7
flat setup                       +11.1 / +12.9      +8.6 / +10.8
flat hold                        +10.1 / +8.8       +10.2 / +9.6
===============================  =================  =================

Every figure stays within 5 ps of release 1.0 or above it; the largest loss is 1.9 ps of
the top's hold in sign-off on the installed kit.

The top's cells and power by kind
---------------------------------

``scripts/cell_kinds.py`` on this build's ECO netlist of the top, with the instance
power of its installed-kit sign-off run, gives the figures of record "The top's area and
power: second attempt" for trial a8 to the last digit: 94,139 placed cells without taps
or fill and 35.70 mW of own power (round-bus repeaters 22,598 cells and 15.14 mW, logic
from synthesis 37,017 and 8.34 mW, other repeaters 14,157 and 6.11 mW, hold buffers
10,199 and 0.46 mW).
