Release build from a clean checkout
===================================

``make -j2 signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran at commit ``6e58d61`` in a
fresh clone with an empty build folder, after CI's install steps and with an empty HOME,
on 23 December 2026 from 05:25 UTC. It synthesized both levels and took them to their final
databases in about 12 minutes (the top's ECO database at 05:37), signed off the partition and the top on the installed kit, ran
the kit-update ECO of both levels and signed them off on the updated kit. The ECO stage
found the rebuilt DEF and netlist of both levels equal to ``signoff/frozen/``, so the
databases of this build are the frozen ones:

==========================  ==================================  ==============================
file                        checksum                            in signoff/frozen/
==========================  ==================================  ==============================
partition final.def         e8d0b228320423b1b3e8ff2f3d93e82a    equal
partition final.v           7cb11a3d3c505a19503fd7a0ae2785e5    equal
top eco.def                 69f62fe90a020f641869199aecce7088    equal
top eco.v                   4a459acd0882f3bde8eb9561c17ef2ef    equal
==========================  ==================================  ==============================

Verdicts
--------

=====================  ==============================  ==========  =========  ==========
configuration          verdict                         setup (ps)  hold (ps)  power (mW)
=====================  ==============================  ==========  =========  ==========
wcb_partition          SIGNOFF PASS, 28 checks         +78.2       +10.3      36.36
wcb_top                SIGNOFF OPEN, 28 passed, ir     +13.2       +8.9       335.57
wcb_partition_kit      SIGNOFF PASS, 29 checks         +53.4       +10.7      36.33
wcb_top_kit            SIGNOFF OPEN, 29 passed, ir     +15.3       +9.7       336.62
=====================  ==============================  ==========  =========  ==========

Each run wrote its figures with ``--record``; they equal the records in
``runs/signoff.csv``. The top's open item is its IR drop, the tool item of
signoff/pending::

    fail drop/VDD: 2.9979 % (at most 1.5), 21 mV at u_part4 (80.082, 43.392)
    fail drop/VSS: 3.3286 % (at most 1.5), 23.3 mV at u_part2 (389.394, 267.096)

Own checks
----------

The installed kit's own checks ran beside the ECO, as ``make -j2`` allows: scan shift
(4 and 9 chains), the four-state runs on the RTL and the partition's netlist, write
latency, flat timing in func and shift at SS and FF, and the top's IR stand-in (0.66%
VDD, 0.54% VSS) passed. ``make targets`` then failed on its three listed misses::

    both       static IR drop, worst rail          0.25% + 3.33% = 3.57%   <= 2%                      FAIL
    partition  clock skew                          34.2 ps                 <= 25 ps (layout setting)  FAIL
    top        clock skew                          39.5 ps                 <= 30 ps (layout setting)  FAIL
    targets: FAIL (3 of 17)

Run without ``-k``, make stopped there, after the top's sign-off on the updated kit, which
was already running, had finished. The steps that it left out were run by their own
targets in the same clone and build: ``make -k what-if equiv-top`` (what-if as before,
partition +42.6 ps, top flat -0.4 ps at SS and +5.5 ps hold at FF; the top's netlist
equivalent to the RTL), then ``make -k -o signoff-top-kit signoff-checks-kit`` and ``make handoff``. On the
updated kit no banned cell is left in either level's ECO netlist or DEF, both ECO netlists
are proved equal to the RTL, scan shift (4 and 9 chains) and the four-state run of the ECO
netlist pass, flat timing reads +9.3 ps (func at SS) and +6.0 ps (hold at FF) with shift
met, the IR stand-in reads 0.65% and 0.63%, and ``make targets`` fails on the same three
misses as on the installed kit (34.4 and 39.7 ps of skew). ``make handoff`` wrote 22 files
for each kit with their manifests, at 08:49. The manifests name the commit "with uncommitted
changes", which is ``runs/signoff.csv`` as ``--record`` rewrote it, with the top's bench
and power figures that ``80f4318`` committed.

The stand-in here is its first version, which ran in OpenROAD; the router's version of
``f919e19`` reads 0.66% and 0.54% on the same databases.

Release bars
------------

``signoff run --release`` took the partition on both kits to ``SIGNOFF PASS`` under the
release bars. On the top of the updated kit it gave ``SIGNOFF FAIL``: 30 checks passed, and
ir failed, since the release bars count the open item as a failure::

    FAIL  ir           0 of 2 items passed, 1461 s
            fail drop/VDD: 2.9956 % (at most 1.5), 21 mV at u_part4 (80.082, 43.392) [open: tool: ...]
            fail drop/VSS: 3.3261 % (at most 1.5), 23.3 mV at u_part2 (389.394, 267.096) [open: tool: ...]
    SIGNOFF FAIL wcb_top_kit (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The top of the installed kit was not run with ``--release`` (about 75 minutes), since it
reads the same open item. The release bars do not take ``--only``
(``SIGNOFF ERROR: a release runs every check: drop --only``). Release 1.0 is therefore not
made: nothing may be open, and the top's IR drop stays open under its tool row.

Later commits
-------------

The testbench of ``866aff8`` adds the partial_rmw case that catches the combining buffer's
surviving mutant. Sign-off's bench, coverage, mutants and gatesim checks ran with it on
the frozen databases of all four configurations and passed: 30 of 30 and 20 of 20 mutants
in the partition on both kits, 29 of 30 and 20 of 20 at the top on both (19 of 20 before).
The top's IR stand-in moved from OpenROAD to the router at ``f919e19``. CI passed at
``866aff8`` in a clean clone with an empty HOME in 15 minutes.
