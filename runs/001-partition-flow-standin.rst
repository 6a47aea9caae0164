Partition flow on a stand-in netlist
====================================

The partition's RTL was still a port list, so the floorplan and placement stages were
tried on a throwaway netlist kept under ``build/pnr-scratch`` and never committed. It has
the partition's ports, input registers, four lane selects, eight combining entries a bank
behind ``wcb_clock_gate``, a drain and read path with an XOR check byte, and the four SRAMs
through ``wcb_sram_data`` and ``wcb_sram_check``. It synthesized to 11,590 cells (3,275
registers, 16 clock gates) and 1,638 um2 of cells, about half the planned partition.

The run was ``make PNR_BUILD=build/pnr-scratch/standin-sdc PART_NETLIST=<stand-in>
place-partition`` with the committed ``constraints/wcb_partition_func.sdc``. The core came
out at 124.74 x 62.37 um for 48% from the netlist's area, smaller than the planned 150 x 75
because the netlist is smaller, so the 1,514 south pins stand 0.082 um apart (0.164 um on
each of M3 and M5, over two tracks of either).

============================  ===================
figure                        placed (SS)
============================  ===================
utilization (cells, taps,     52.7 %
macros over the core)
cells                         14,028 (1.6 % LVT,
                              0.0 % SLVT)
worst setup slack             +75.97 ps
TNS                           0
first global route overflow   0 (18.7 % of the
                              M2 to M6 tracks)
scan chains                   818, 819, 819, 819
run time                      10 s for both stages
============================  ===================

The worst path runs from the round valid register through the lane select's enable into a
bank's hit register (``v_q`` to ``g_bank[1].hit_q``), nine logic levels. The tightest
global-route spot is 108 % of what detailed routing fills, at (57, 14) um in the input
register band above the lane bus pins; 0.3 % of the die is above 100 %.

Three faults of the first tries were mended in the flow. ``swapMaster`` refuses a scan flop
because its pins differ (ODB-0045), so the swap makes each flop anew under its old name.
``set_routing_layers`` needs the tracks, so it moved after them. The chains first broke in
the floorplan check where repair had buffered a QN net; the check now follows chains
through buffers and inverters.

``scripts/check_floorplan.py`` passed the placed DEF. On a copy with bank 0's data macro
turned from MY to R0 it failed, as it must::

    FAIL macro g_bank\[0\].u_data.u_macro is N, its pin edge must face the centre (FN)
    check_floorplan: FAIL

Unchecked: every figure above is the stand-in's, so none of it stands for the real
partition, and no placed picture is committed until the real netlist is placed.
