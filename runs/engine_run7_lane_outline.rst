Engine run 7: the lane's second outline
=======================================

The lane moved to 104.112 x 156.192 um in its run 3, and its abstract gained a typical Liberty view.
Run 7 is run 6's flow on those views, copied at the start of the run. ``die.awk`` derived a die of
510.570 x 353.160 um: lane columns at x = 40.032, 152.160, 264.288 and 376.416 um (channels of
8.016 um), the south row at y = 0.320 um in MX and the north row at y = 196.544 um in N, which leaves
a spine of 40.032 um. All 2,328 lane signal pins of the eight copies lie on the top's M5 tracks, and
every copy's first M6 track lies on the top's M6 grid.

.. image:: engine_run7_placed.png

RTL to placed design took 573 s at six threads. ``repair_design`` added 3,737 buffers this time
(175 in run 6), most of them on the nets between the docks and the merger along the middle of the
spine, so the top has 42,717 cells. The setup repair left::

    corner slow: setup WNS -6.3 ps, TNS -35.7 ps, hold WNS 5.9 ps
    corner fast: setup WNS 99.8 ps, TNS 0.0 ps, hold WNS -5.2 ps
    failing    17 worst    -6.3 ps  u_dispatcher -> u_dispatcher
        (u_dispatcher/queue_read[1] -> u_dispatcher/lane_bus[3].bus_data[127])
    failing     1 worst    -2.0 ps  engine_id -> u_counter_table_port
    failing     1 worst    -1.2 ps  u_core_reset -> u_dispatcher
    failing     2 worst    -0.4 ps  u_egress_merger -> u_egress_merger

All failing endpoints are selects of wide registers: the dispatcher's ``queue_read``, ``wait_lane``,
``send_key_upper`` and ``beat_held`` each steer 128 or 256 bits of a lane station, the strap
``engine_id`` goes through the counter table's address sum in the same cycle as it enters, and the
synchronized core reset fans out to the whole west zone.

============================ =========== =================================================
Stage (SS)                   slack (ps)  worst path
============================ =========== =================================================
ingress inputs               +106.9      ``ing_cmd_valid`` to ``u_ingress_port/cmd_taken``
counter table inputs         +114.4      ``ctr_rsp_data[16]`` to its register
lane input buses             +230.8      ``lane_bus[3].bus_data[43]`` to ``u_lane_3``
lane grants                  +338.1      merger ``grant_cipher[0]`` to ``u_lane_0``
egress outputs               +12.1       merger ``egr_lane[2]`` to its port
ingress outputs              +53.4       ``cmd_ready`` to ``ing_cmd_ready``
counter table outputs        +0.2        ``ctr_req_data[39]`` to its port
============================ =========== =================================================

=================== =========== ============ ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)     hold (ps)  utilization  cells    SLVT share
=================== =========== ============ ========== =========== ======== ============
6, first outline    +9.1        0            -5.5       75.7%        39,043   12.2%
7, second outline   -6.3        -35.7        -5.2       75.8%        42,717   12.2%
=================== =========== ============ ========== =========== ======== ============

Hold is the worst of both corners, with ideal clocks. The 15 ps between runs 6 and 7 is within what
global placement varies from run to run here, and both are inside 5% of the period.
``check_power_grid`` found every shape of VDD and VSS connected, and
``signoff run signoff/mee_engine.toml --early build/engine/results/asap7/mee_engine/base/3_place.odb``
with these views gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 30 s
    PASS  constrained  19 of 19 items passed, 30 s
    PASS  sdc          21 of 21 items passed, 31 s
    SIGNOFF PARTIAL mee_engine (not signed off): 5 passed

The scripts as they stand, after the floorplan script was tidied, rebuilt this run from RTL and gave
the same slack to the hundredth of a picosecond (run 8, 704 s while the bench ran beside it).

The lane's views still carry a clock-tree path on ``clk`` (767 ps rise, 586 ps fall), so the output
buses are still unjudged (run 3).

Not run: clock tree, routing, hold repair and the shift mode in the flow.
