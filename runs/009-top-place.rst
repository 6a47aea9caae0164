Top placement on the real netlists and the spine's track use
=============================================================

The top was synthesized by ``make synth-top`` from a clean export of commit ``84a4e39``
(the working tree held RTL edits that were not yet committed while this was run), to
39,047 cells with 10,378 registers. The partition views were those of the routed
partition at its 2:1 outline, 146.34 x 73.17 um. ``make place-top`` then built the
floorplan and placed the top with 8 threads in about two minutes.

The die is 625.4 x 312.7 um, with the spine from y = 81.2 to 231.5 um (150.3 um). The
store port's 1,603 pins sit on the west edge at 0.094 um, the read port's 1,217 on the
east edge at 0.123 um, the ring, clock and reset pins over the north centre channel and
the test pins under the south one.

Placement regions
-----------------

On the first try, with no guidance, the picker and its round register came out at
x = 100 um, next to the store port and the intake, which feed them, and far from the
centre that the floorplan asks for. The fix holds three plain register banks in bands
(``flow/wcb_top/floorplan.tcl``):

==========================  ============================  =====================
band                        registers                     x (um)
==========================  ============================  =====================
store                       ``u_store_port.g_entry*``     11 to 41
round register              ``u_picker.g_part*``,         300.7 to 324.7
                            ``u_picker.g_data*``
east response register      ``u_read_port.g_part*``       590.3 to 614.3
                            ``.out_slice*``, rd_rsp_*
==========================  ============================  =====================

A region keeps every other cell out, so a first attempt that fenced whole units across
the spine left their logic and the repair buffers only the gaps, and placement ended at
-1.9 ns with 67% of the die over its routing capacity. Banks of registers alone leave no
logic stranded. A strip of 10 um along the west and east edges is kept for the port
buffers, which had crowded into the corners beside the partitions at 1,743% when the store
band touched the edge. The centre and east bands stop 15 um short of the partitions,
where their pin rows need the vertical tracks. With the round register at the centre the
picker's control registers settle just west of it (median x = 285 um), the intake between
them and the store port (x = 229 to 258 um), and the ring node and its synchronizers in
the north centre channel (x = 298 to 320 um, y = 267 to 307 um). The response register's
median lies at x = 596 um; the spine repeaters of the read path spread between the
partitions and it.

Results
-------

=====================================  ==================  ==================
figure                                 no regions          regions
                                       (``a9069e5``, 137   (``84a4e39``,
                                       um partition)       146 um partition)
=====================================  ==================  ==================
setup WNS at SS, ideal clocks          +58.5 ps            +58.6 ps
TNS                                    0                   0
cells (with taps and port buffers)     112,220             132,922
SLVT share                             18.8 %              4.6 %
utilization (partitions included)      51.5 %              51.2 %
first global route, edges over the     645                 2,913 (all with
adjusted capacity (0.25, then 0.15)                        free tracks)
round register (median x, centre)      102 um (293)        312 um (313)
store entries (median x)               26 um               26 um
spine tracks in use, 10 um west of     31.1 %              55.8 %
the centre
=====================================  ==================  ==================

The placed picture is ``doc/figures/wcb_top_placed.png``.

Spine track use
---------------

``make spine-tracks`` counts the first global route's guides that cross a vertical cut
10 um west of the centre on the horizontal layers::

    cut at x = 302.67 um, spine 81.19 to 231.46 um
    layer    wires  tracks    use
    M2        1948    3895  50.0%
    M4        1981    3130  63.3%
    M6        1301    2348  55.4%
    all       5230    9373  55.8%

About 5,200 wires cross there, as the floorplan's count of 5,100 expected, against 9,373
tracks rather than the 6,900 assumed, since every M2 track of the 150 um spine counts. With the round
register west of the centre the same cut saw only 2,700 wires, since the round data no
longer crossed it twice.

Worst paths by group
--------------------

From ``scripts/stage_paths.tcl`` at SS with ideal clocks (``build/wcb_top/place/paths.rpt``).
Levels count logic cells, buffers and inverters are counted apart.

========================  =======  ======  ======  =====  ================================================
group                     arrival  slack   levels  bufs   start -> end
                          (ps)     (ps)
========================  =======  ======  ======  =====  ================================================
picker loop               722.4    +318.9  10      8      ``u_picker.pend[0]`` -> ``pend[29]``
grant to round register   903.3    +122.9  9       11     ``u_picker.pend[5]`` -> ``g_part[1].sel[89]``
retire                    953.6    +85.0   16      17     ``u_store_port.decode_sel`` -> ``u_picker.advance_q``
rows left                 866.7    +171.7  17      8      ``u_intake.lane_bank[105]`` -> ``u_picker.rows_left[11][5]``
credits                   959.2    +79.3   24      7      ``u_intake.lane_bank[109]`` -> ``u_picker.credits_full_q``
intake                    929.0    +109.5  10      17     ``u_store_port.decode_sel`` -> ``u_intake.lane_first[31]``
store port                956.4    +82.3   16      17     ``u_store_port.decode_sel`` -> ``u_store_port.room_q``
round register to spine   894.9    +77.5   1       14     ``u_picker.g_data[1].data[8]`` -> ``u_part0/rnd_data[136]``
spine to read port        974.9    +58.6   2       13     ``u_part0/clk`` -> ``u_read_port.spine_valid[1]``
========================  =======  ======  ======  =====  ================================================

The placement target (WNS at SS no worse than -55 ps) is met, and no group needs an RTL
change at this stage. The worst path of the placement runs from ``u_part0``'s response
valid into its spine repeater, which sits between the partition and the east edge. The
picker loop keeps 319 ps, and the retire and the credits, whose cones start at the intake's
bank fields or the skid's head select, keep 79 to 85 ps.

Not checked
-----------

Clocks are ideal here, so the round register's late branch behind its clock gates is not
yet seen. The placement-stage global route runs with ``-allow_congestion``, and its 2,913
edges over the adjusted capacity are only an estimate.
The first column comes from an earlier netlist and partition, so it shows the trend only.
