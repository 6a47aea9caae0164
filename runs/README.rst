Runs
====

One row for each layout run with a record beside it. Slack is at SS for setup and at the
worse of SS and FF for hold, in ps. Overflow is the first global route's, in tracks over
the derated capacity, with the edges short of real tracks in parentheses.
Area is the core for runs 001 and 005 and the die for the others. A dash means that the stage was not reached or the figure was not taken.

===================================  =========  =====  ===  =====  ============  =======  ==========
run                                  stage      WNS    TNS  hold   overflow      DRC      area (um2)
===================================  =========  =====  ===  =====  ============  =======  ==========
001 partition flow, stand-in         placement  +76.0  0    --     0             --       7,780
002 top flow, stand-in               placement  +92.5  0    --     0             --       --
004 partition route, stand-in        sign-off   +124   0    +6     2,835         0        --
005 partition route, depth 8         sign-off   +98.2  0    +7.9   22 edges (0)  0        9,113
009 top placement                    placement  +58.6  0    --     --            --       195,550
010 partition, depth 15, first full  sign-off   +88.4  0    +4.5   (0)           0        10,708
011 top, first full                  eco        +10.4  0    +3.9   1,495 (0)     0        195,550
012 partition, closure               sign-off   +78.2  0    +10.3  1,137 (0)     0        10,708
012 top, closure                     sign-off   +13.2  0    +8.9   1,077 (0)     0        195,529
013 partition, kit update ECO        sign-off   +53.4  0    +10.7  --            0        10,708
013 top, kit update ECO              sign-off   +15.3  0    +9.7   --            0        195,529
016 top, grid attempt A              eco        +2.4   0    +10.4  979 (0)       0        195,529
016 top, grid attempt B              eco        +11.6  0    +10.0  1,154 (0)     0        195,529
017 top, ECO edits                   eco        +11.6  0    +10.1  --            0        195,529
020 top, recovery attempt 1 (a3)     eco        +13.9  0    +10.1  1,898 (0)     0        195,529
021 top, recovery attempt 2 (a8)     eco        +13.6  0    +10.0  2,555 (0)     0        195,529
022 top, recovery attempt 3 (a9)     route      --     --   --     2,475 (0)     171,852  195,529
023 top, build of record             sign-off   +29.6  0    +8.0   --            0        195,529
023 top, kit update ECO              sign-off   +38.0  0    +8.7   --            0        195,529
024 top, release 1.1                 sign-off   +29.6  0    +8.0   --            0        195,529
024 top, release 1.1, kit update     sign-off   +38.0  0    +8.7   --            0        195,529
025 partition, depth 8, record       sign-off   +137   0    +8.3   8 (0)         0        9,113
025 partition, kit update ECO        sign-off   +123   0    +8.8   --            0        9,113
025 top, depth 8, record             sign-off   +43.5  0    +4.1   3,958 (0)     0        168,192
025 top, kit update ECO              sign-off   +34.1  0    +6.7   --            0        168,192
026 top, record at ``a8163d4``       sign-off   +41.0  0    +7.1   4,645 (0)     0        168,192
026 top, kit update ECO              sign-off   +38.3  0    +8.9   --            0        168,192
026 top, gate split at ``3220be4``   sign-off   +40.7  0    +7.4   3,066 (0)     0        168,192
026 top, kit update ECO              sign-off   +54.3  0    +8.5   --            0        168,192
===================================  =========  =====  ===  =====  ============  =======  ==========

Runs 010 to 013 took the RTL at the freeze commit; 012 and 013 are the frozen databases,
built by the flow at commit ``07481be``, and their kit-update ECO. Their slack is
sign-off's, but the ECO stage's own extracted figure for 011;
``runs/signoff.csv`` holds the recorded sign-off figures. The release build of commit
``6e58d61`` rebuilt the frozen databases exactly from a clean checkout, and its sign-off
runs recorded the same figures (record "Release build from a clean checkout"). The record
"The top's IR drop with the partitions' current" covers the stand-in for the top's former
IR item, and "The top's grid over the partitions" the two grid attempts (run 016, slack of
the ECO stage's own extraction), whose second, with the core inputs' hold padding, is the
frozen top from commit ``c735b81`` on. Run 017 (record "The top's clock slew and port
buffers, and the build of record") adds the ECO edits stage of clock leaves and port
buffers; its database is the frozen top from commit ``cfe5bc7`` on. Record "Release 1.0"
gives the release runs of commit ``66813d8``, which rebuilt both frozen databases
exactly.

Runs 020 to 022 are the trial builds of the top's area and power recovery (records "The
top's area and power: baseline of release 1.0" and "first attempt" to "third attempt"),
with the ECO stage's own extraction; DRC is the router's count after detailed routing. Run
021's database is the frozen top from commit ``f9b1f87`` on. Run 022 did not route, and
its timing is not given.

Run 023 (record "The recovered top: kit-update slew fix and the build of record") is the
build of record of the recovered top at commit ``d24fcb0``, from a clean checkout, with
sign-off's slack on both kits; its kit-update ECO lifts the scan enable's case analysis
for the slew repair.

Run 024 (record "Release 1.1") gives the release runs of commit ``010936a`` under the
release bars, which rebuilt both frozen databases exactly and read the same sign-off
figures as run 023.

Run 025 (record "The depth-8 layout and its build of record") lays out both levels anew
at combining depth 8 with the ring node's stop on its first reset flop and the scan bands
by height, from commit ``52f6fd2`` in a fresh clone, with sign-off's slack on both kits;
all four configurations read SIGNOFF OPEN with only the locked testbench's partial_rmw
rows open. Its overflow is the final one of the first global route, in tracks, with the
edges short of real tracks in parentheses. The build of record at ``c263244`` before it
stopped at the partition's electrical check and is described in the same record.

Run 026 (record "The depth-8 top's clock skew and what-if slack, and the build of
record") lays out the top anew without the early clock gate step, with estimates from
the extraction rules, the ECO's repeated mend and a setup margin of 25 ps, at
``a8163d4``: the build of record, whose database is the frozen top. The build at
``3220be4`` split the wide clock gates before the tree and took a setup margin of 30 ps;
sign-off passed on both kits, but the project's equivalence proof of the routed top could
not decide it, and the commit was reverted. Both builds ran from a fresh clone, with
sign-off's slack on both kits. The partition's database is that of run 025, and its
sign-off figures are unchanged. Overflow is given as for run 025. The trials of the
record are timed by the router's extraction and are not rows here.
