Engine run 21: an 80 ps slew limit at the lane inputs, and the first ``make signoff``
=====================================================================================

Cause
-----

Flat timing of engine run 20 failed setup by 132.6 ps at SS on the input bus into lane 3,
where the top's own sign-off met it. The path (``u_dispatcher/lane_bus[3].bus_data[104]`` to
``u_lane_3/u_input.message_data[104]``) reads, in flat timing with both levels' extractions::

     54.99  156.88   42.06  984.61 ^ place17329/Y (BUFx3_ASAP7_75t_L)
           972.69  319.92 1304.54 ^ u_lane_3/hold6574/A (BUFx2_ASAP7_75t_R)
     0.85   47.85  160.68 1465.22 ^ u_lane_3/hold6574/Y (BUFx2_ASAP7_75t_R)

The top's extraction gives that net a 7,196 ohm segment with 45 fF of coupling at its far
end, so the edge reaches the lane pin with 972 ps of slew, and the lane's first buffer takes
161 ps instead of about 37. The top alone, on the same database and extraction, times the path
at +23.7 ps: the lane's timing view has scalar setup and hold constraints, written at an ideal
input edge, so the slew at its pin costs nothing, and the view's pins carry no slew limit, so
neither the top's repair nor its sign-off checks them. On run 20's final database 538 of the
1,144 lane inputs had more than 320 ps of slew at SS (1,038 more than 100 ps); on its placement,
with placement parasitics, 1,054 were over 80 ps.

Fix tried
---------

``flow/lane/abstract.tcl`` gave every data input of the three views a ``max_transition`` of
80 ps (commit 9f84606). An OpenROAD session on run 20's final database with the new view then
listed 1,058 lane pins over the limit in ``report_check_types -max_slew``, so the top's repair
reads it. The run is also the first ``make signoff``: a clean clone with an empty build folder,
12 threads for the engine. The clone started at commit 7faaacf, and the commits up to a30e8e0
were taken into it before the step that first reads their files, so the run is that of
a30e8e0.

Result
------

The lane came out as lane run 4 did, to the figure: ``lane-final`` 2,830 s, ``lane-abstract``
78 s, and ``signoff run signoff/mee_lane.toml --record`` 559 s with SIGNOFF PASS (26 checks;
``lock`` does not apply outside the project's own checkout), setup +24.7 ps, hold +4.8 ps, cell
area 4,874.5 um2.

The engine's placement repair answered the limit with many buffers on every long bus::

    run 20: [INFO RSZ-0034] Found 1212 slew violations.   [INFO RSZ-0038] Inserted 1495 buffers in 782 nets.
    run 21: [INFO RSZ-0034] Found 4356 slew violations.   [INFO RSZ-0038] Inserted 8578 buffers in 4222 nets.

Repair buffers in the spine rose from 5,357 to 14,264 and in the west zone from 2,030 to 2,627.
Placement setup fell from -3.7 to -77.9 ps (TNS -12,197 ps, slow corner, ideal clocks), on the
dispatcher's own paths, whose read-page select now crossed six long-wire buffers instead of
four (``u_ingress_port/beat_lane[2]`` to ``u_dispatcher/read_page[47]``, 937.9 ps of arrival
against 824.5). The tree step balanced the port registers well (spread 40.1 to 23.5 ps at slow,
4 clock gates moved) but its repair ended at -152.6 ps (TNS -39,105 ps). The global route had
37 overflow after its five rounds (none on run 20), at the north-east corner of the west zone
where the buses leave it (x 100 to 108 um, y 217 to 246 um), and stopped after the repair's
1,342 buffers::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    === engine-final: FAIL (2651 s)

Decision
--------

The limit stays in ``flow/lane/abstract.tcl`` behind ``LANE_INPUT_MAX_TRANSITION``, unset by
default (commit 0d2a7f3), and the views are written as before. The gap it was to close stays
open and is listed: the top's sign-off does not see the slew at the lane pins, and only flat
timing does. A larger limit, with views written at a nominal input edge so that the scalar
constraints hold across the allowed band, is the next step; 80 ps asks for a repeater every
40 to 60 um on every bus.

The rest of the run's changes stand and run again in engine run 22 (specification, Clock
tree): the lane reset stages behind their own clock buffer, late port registers and clock gates
moved earlier, the ECO's estimates for its new nets, a hold margin of 25 ps in the ECO, and the
clock root measured by ``make figures``.
