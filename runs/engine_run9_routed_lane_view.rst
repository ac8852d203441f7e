Engine run 9: placed against the routed lane's views
====================================================

The lane's abstract is now written from its routed database with extracted parasitics, on an
outline of 102.384 x 153.632 um. Its clock-tree path on ``clk`` is 256 ps rise and 278 ps fall, and
its outputs change 329 ps after the clock edge at the pin (``out_valid``, slow, smallest load), so the
lane's own insertion delay is inside every arc. Run 9 is run 7's flow on these views, copied at the
start of the run. ``die.awk`` derived a die of 503.658 x 348.030 um: columns at x = 40.032, 150.432,
260.832 and 371.232 um (channels of 8.016 um), the south row at y = 0.320 um and the north row at
y = 193.984 um, a spine of 40.032 um. All 2,328 lane signal pins lie on the top's M5 tracks.

.. image:: engine_run9_placed.png

RTL to placed design took 812 s at six threads, 511 s of it in detailed placement and the setup
repair, which started from -267.5 ps on 1,261 endpoints. At the end::

    corner slow: setup WNS -40.7 ps, TNS -58.7 ps, hold WNS -7.2 ps
    corner fast: setup WNS 104.9 ps, TNS 0.0 ps, hold WNS -39.2 ps
    cells 37474, cell area 5348 um2
    failing     1 worst   -40.7 ps  u_lane_0 -> scan_out  (u_lane_0/scan_out[0] -> scan_out[0])
    failing     2 worst   -16.0 ps  u_dispatcher -> u_dispatcher
        (u_dispatcher/lane_bus[3].beat_held -> u_dispatcher/lane_bus[3].beat_store[99])

The worst path is the unstitched scan output of lane 0, which crosses the whole die from the
lane's 329 ps clock-to-output to the east edge. Stitching puts the top's own flops between the lane
chains and ``scan_out``, so that path goes away. Every bus stage now has a trusted figure:

============================ =========== =================================================
Stage (SS)                   slack (ps)  worst path
============================ =========== =================================================
ingress inputs               +319.3      ``ing_valid`` to the ingress beat clock gate
counter table inputs         +271.7      ``ctr_rsp_valid`` to the response clock gate
lane input buses             +160.9      ``u_dispatcher/in_up[7]`` to ``u_lane_3/in_up``
lane input credits           +282.7      ``u_lane_3/in_credit_data`` to the dispatcher
lane output buses            +327.8      ``u_lane_4/trl_ready`` to the merger
lane grants                  +326.8      merger ``grant_trailer[4]`` to ``u_lane_4``
egress outputs               +323.3      merger ``egr_data[234]`` to its port
ingress outputs              +124.5      ``cmd_ready`` to ``ing_cmd_ready``
counter table outputs        +174.2      ``ctr_req_valid`` to its port
============================ =========== =================================================

The fast corner's hold misses are the docks (-39.2 ps at ``dock[3].u_lane_dock/egress_data[37]``):
the lane's fast view launches its outputs 23 ps before the ideal edge at the dock, because the dock
is clocked at the lane's pin and the lane's flops well after it. The clock tree is planned to clock
the docks near the lane's own insertion delay for this reason.

=================== =========== ============ ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)     hold (ps)  utilization  cells    SLVT share
=================== =========== ============ ========== =========== ======== ============
7, placed lane      -6.3        -35.7        -5.2       75.8%        42,717   12.2%
9, routed lane      -40.7       -58.7        -39.2      75.0%        37,474   13.1%
=================== =========== ============ ========== =========== ======== ============

Hold is the worst of both corners, with ideal clocks. ``check_power_grid`` found every shape of VDD
and VSS connected, and ``signoff run signoff/mee_engine.toml --early`` on this placement, with these
views (``-D lane_views``), gave SIGNOFF PARTIAL: lock, placement taps, sdc, constrained and
exceptions pass, at all three corners and in both modes.

A first look at congestion came from a global route of this placement outside the flow (M2 to M7,
the platform's 25% adjustment, three congestion iterations, about two minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1383251        726718           52.54%            16 /  2 / 120187
    M3             1657280        628279           37.91%             2 / 49 / 254797
    M4             1322433        644560           48.74%            13 /  2 / 65737
    M5             1240826        306049           24.66%             2 / 24 / 104191
    M6              900640        398847           44.28%            10 /  1 / 33763
    M7              799709        128362           16.05%             1 / 16 / 36109
    Total          7304139       2832815           38.78%            44 / 94 / 614784

Of the overflow in the 20,000 regions that the report lists, 62% lies in the west zone, 37% over the
lanes and 1% in the spine. The dispatcher's fence, at half density in 34 um, is where the eight
lane buses, the ingress data and the counter-table traffic meet, so it is the first thing to widen
when the flow reaches global route. The spine itself is not yet the limit.

Not run: clock tree, routing in the flow, hold repair, scan stitching and the shift mode in the flow.
