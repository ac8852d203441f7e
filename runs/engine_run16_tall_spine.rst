Engine run 16: a spine as tall as the west zone's fence
=======================================================

Cause
-----

Run 15's global route overflowed by 25,753, 77% of it over the west edge of the first lane
column: the west zone's fence (94.0 x 89.4 um) reached 25 um above and below the 40 um spine, and
the dispatcher's outputs from its upper and lower parts turned east over lanes 0 and 4 before
they came down into the spine. Another 22% lay in the spine itself, whose 40 um held about 833
M4 and 625 M6 tracks for some 1,250 signals.

Fix
---

``ENGINE_SPINE`` 40 -> 90 um (90.016 um on the grid), so that the spine is as tall as the fence
and the dispatcher's outputs run straight into it. The die grows from 563.652 x 348.030 um to
563.652 x 397.980 um. Nothing else changed: the same netlist, zones, fences, pins and flow
settings as run 15, on 12 threads.

Results
-------

=============================== ================== ==================
                                run 15             run 16
=============================== ================== ==================
die (um)                        563.652 x 348.030  563.652 x 397.980
west-zone fence (um)            94.0 x 89.4        94.0 x 89.6
placed WNS, TNS                 -2.9 ps, -9.9 ps   -4.5 ps, -48.2 ps
setup after the tree            -0.1 ps            -31.0 ps
hold after the tree             -17.9 ps           +9.8 ps
hold buffers after the tree     4,547              3,759
global route overflow           25,753             0
detailed route, round 0         30,090             19,396
detailed route, last round      not run            1 (round 15)
=============================== ================== ==================

The global route (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2684184        845489           31.50%             0 /  0 /  0
    M3             3301330        370543           11.22%             0 /  0 /  0
    M4             2637330        548190           20.79%             0 /  0 /  0
    M5             2477305        116640            4.71%             0 /  0 /  0
    M6             2666938        202725            7.60%             0 /  0 /  0
    M7             3123274          8030            0.26%             0 /  0 /  0
    Total         16890361       2091617           12.38%             0 /  0 /  0

.. image:: engine_run16_grt.png

The picture is the global-route database: the west zone's fence (blue) spans the spine's
height, the docks (orange) sit on the spine's edges under their lanes' pins, and the merger
(green) is in the east zone. No gcell overflows, so the congestion overlay is empty.

Detailed routing took 40 minutes on 12 threads (peak 36.8 GB) and went 19,396, 3,268, 2,984,
231, 26, 19, 19 and then 1 violation from round 7 to round 15, where it stopped::

    violation type: Metal Spacing
        srcs: net:VSS net:net22702
        bbox = (23.6520, 190.3670) - (23.6700, 190.3810) on Layer M3

    Total wire length = 1204746 um (M2 466163, M3 218270, M4 332141, M5 69032, M6 114445, M7 4693)

M6 now carries 114 mm of wire (277 mm after run 15's first round): most buses stay in the spine.

Timing of the routed top
------------------------

The routed database, extracted with OpenRCX and the platform's rules (one set for both corners),
with the flow's SDC sourced again on the routed tree, both corners in one session:

============= =================== ====================
corner        setup (TNS)         hold (TNS)
============= =================== ====================
slow          -98.3 ps (-15.8 ns) +3.5 ps
fast          +210.3 ps           -27.9 ps (-204 ps)
============= =================== ====================

The repair after the tree had seen -31.0 ps on placement parasitics. The worst routed paths
(slow corner, from ``report_checks``):

* ``u_dispatcher/lane_bus[2].send_key_upper`` to ``lane_bus[2].bus_data[98]``, -98.3 ps: a
  select fanned out through a BUFx5 to 36 loads (166 ps on the next gate), and the capture clock
  66 ps ahead of the launch clock inside the dispatcher.
* ``u_egress_merger/schedule_valid[3]`` to ``merge_data[13]``, -61.8 ps: a BUFx10 driving 172
  loads (268.7 ps on the next gate), the capture clock again 65 ps early.
* ``u_dispatcher/lane_bus[7].bus_data[32]`` to ``u_lane_7/in_data[32]``, -47.2 ps: the bus to
  the far column, through five repeaters.

These are wires that the placement estimate did not see. The next run repairs at global route,
with a setup margin and a fanout limit (engine run 17). An ECO on this routed database, with a
detailed route in the same session, stopped: its router started from 714,242 violations at 10%
of the first round (against 3,711 in the flow's own first round), so it was rerouting the whole
top without guides, and it was ended by hand.

Notes moved from the flow
-------------------------

The flow's spine height cites this run. With run 15's 40 um spine the dispatcher's outputs turned
over the west edge of the first lane column and global route overflowed by 25,753; with the spine
as tall as the west zone's fence (89.6 um) it has no overflow. Until run 15 the first global route
overflowed, so the repair at global route was left out; from this run on the first route has no
overflow. That repair (run 17) answers this run's routed top, 98 ps short at the slow corner
against -31 ps after the tree on placement parasitics, on nets of 36 to 172 loads in the
dispatcher and the merger and on the lane buses to the far column. With the old wires in place,
the ECO's detailed route started from 714,242 violations at a tenth of its first round.
