The top's area and power: baseline of release 1.0
==================================================

The baseline is the frozen top of release 1.0 (commit ``66813d8``): the ECO database
``build/wcb_top/eco/eco.{v,def}`` of the release build (record "Release 1.0"), whose DEF
and netlist equal ``signoff/frozen/``, and the per-instance power of that build's
installed-kit sign-off run (``build/signoff/wcb_top/power/instances.tsv``). The figures
come from ``scripts/cell_kinds.py`` at commit ``ab33b87``::

    python3 scripts/cell_kinds.py build/wcb_top/eco/eco.v --synth build/wcb_top/synth/synth.v \
      --top wcb_top --lef build/wcb_partition/abstract/wcb_partition.lef \
      --power build/signoff/wcb_top/power/instances.tsv --hold-groups --def build/wcb_top/eco/eco.def

Cells and power by kind
-----------------------

Power is sign-off's instance power at TT on its workload; the partitions are listed at
0 there and enter sign-off's total through their own runs (8 x 36.36 mW), so the total
below is the top's own power, 336.63 - 290.87 mW.

=================================  =======  ==========  =======
kind                               cells    power (mW)  share
=================================  =======  ==========  =======
logic from synthesis               38,057   6.95        15.2%
logic rebuilt by repair            1,489    0.02        0.0%
round-bus repeaters                42,062   21.29       46.5%
read-return repeaters              15,091   2.38        5.2%
other repeaters                    35,106   8.21        17.9%
hold buffers                       27,017   3.00        6.6%
clock tree                         678      3.63        7.9%
port buffers                       2,102    0.29        0.6%
ties                               4        0.00        0.0%
placed cells, no taps or fill      161,606  45.76       100%
taps                               13,940   0.00
fill and decap                     411,779  0.00
=================================  =======  ==========  =======

Hold buffers by the endpoint group that they pad
------------------------------------------------

A hold buffer belongs to the first group that one of the pins at the end of its buffer
tree falls in (a store entry's register, a round-bus pin of a partition, a read-return
pin or register), or to the read inputs if its path starts at an ``rd_req_*`` port.
"Scan shift" counts buffers whose tree ends at scan inputs alone.

=============================  ======  ==========  ======
group                          data    scan shift  all
=============================  ======  ==========  ======
store entries                  13,235  4,118       17,353
read inputs                    524     0           524
round bus into the partitions  3       0           3
read return                    1,459   4,806       6,265
the rest                       1,040   1,832       2,872
total                          16,261  10,756      27,017
=============================  ======  ==========  ======

Round bus and read return, routed wire by layer and column
----------------------------------------------------------

Columns of partitions meet at x = 158.4, 312.7 and 466.2 um; the round register sits at
the spine's centre, x = 300.7 to 324.7 um. In um:

===========================  =======  =======  =======  =======  =======  =======  =========
round bus (48,209 nets)      M2       M3       M4       M5       M6       M7       all
===========================  =======  =======  =======  =======  =======  =======  =========
column 0 (u_part0, u_part4)  55,835   47,557   58,816   58,396   39,362   35,081   295,048
column 1 (u_part1, u_part5)  114,769  91,559   117,703  100,022  81,458   77,985   583,496
column 2 (u_part2, u_part6)  96,508   89,795   122,292  103,408  80,025   39,594   531,621
column 3 (u_part3, u_part7)  49,357   47,888   56,264   61,892   40,681   35,751   291,833
all                          316,469  276,799  355,075  323,717  241,527  188,411  1,701,997
===========================  =======  =======  =======  =======  =======  =======  =========

=========================  ======  ======  ======  ======  ======  =====  =======
read return (16,945 nets)  M2      M3      M4      M5      M6      M7     all
=========================  ======  ======  ======  ======  ======  =====  =======
column 0                   9,194   3,886   9,761   3,500   3,642   1,662  31,645
column 1                   14,319  9,378   16,980  4,984   6,592   1,313  53,566
column 2                   6,493   5,613   11,053  2,820   3,886   311    30,177
column 3                   13,997  13,572  20,022  5,447   3,676   404    57,117
all                        44,003  32,448  57,816  16,751  17,795  3,690  172,504
=========================  ======  ======  ======  ======  ======  =====  =======

The round bus is 1.70 m of wire, 35% of it on M2 and M3, with about 24 repeaters for each
of its 1,729 wires; its repeaters take 46.5% of the top's own power.

Where the cells come from
-------------------------

Cells by kind at the end of each stage of the release build (``cell_kinds.py`` on each
stage's netlist; placed cells, no taps or fill):

==========  =======  =========  ===========  ======  ======  ==============================
stage       placed   round bus  read return  other   hold    setup / hold slack (flow)
==========  =======  =========  ===========  ======  ======  ==============================
placement   115,639  37,444     10,785       26,242  0       +93.4 / --
clock tree  113,630  26,728     8,467        21,108  14,981  +46.8 / +7.6
routing     160,114  42,062     15,091       35,106  25,527  -149.4 / -42.1 (global routes)
ECO         161,606  42,062     15,091       35,106  27,017  +11.6 / +10.1 (extracted)
==========  =======  =========  ===========  ======  ======  ==============================

The logs name three causes:

- Crosstalk cures. Unless told otherwise, the router's repairs buffer every net into or
  over a hardened block for sharper edges, which no limit of the requirements or of
  sign-off asks for. At the routing stage, ``repair_design`` found 56,074 such nets
  ("nets into or over blocks that need sharper edges") and inserted 92,166 buffers in
  83,821 nets; the setup repair that followed took 56,414 out again. Timing-driven
  placement had grown the placed area by 165% for the same reason.
- Estimates at global route. On global routes the round bus read up to 176 ps late at SS
  (``u_picker.g_data[2].data[101]`` to ``u_part4/rnd_data[357]``: eight BUFx2 and BUFx4 of
  about 100 ps each at 120 to 160 ps slew), against 7 ps after extraction. The repair
  swapped 42,000 cells to SLVT and padded the paths that had become faster with 10,546
  more hold buffers; the ECO stage then gave 51,000 cells LVT back but kept the padding.
- Hold on estimated arrivals. The clock tree stage padded 14,981 hold ends on the tree's
  placement estimates. On ``st_data[5]`` to ``u_store_port.g_entry[0].data[5]`` at FF the
  input launches at the mean arrival and the entry's clock comes about 45 ps after it, so
  each store input needs about 50 ps of padding, which plain buffers give three to five at
  a time: 13,235 hold buffers pad the store entries' data inputs.
