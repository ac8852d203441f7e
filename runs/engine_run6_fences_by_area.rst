Engine runs 5 and 6: zone fences sized by their cells
=====================================================

Both runs used the lane's first views (106.704 x 160.032 um) and the core inset of run 4.

Run 5 held the dispatcher to a west fence of 220 um about the spine and packed the west pins into
180 um about it. The dispatcher closed, but the merger was now the unit spread too thin: 550 um2 of
cells over a 24 x 180 um fence, most of them pushed to its two ends. The setup repair started from
-756.0 ps and legalization left::

    corner slow: setup WNS -120.1 ps, TNS -2219.1 ps, hold WNS 5.6 ps
    failing    43 worst  -120.1 ps  u_egress_merger -> u_egress_merger
        (u_egress_merger/schedule_lane[12] -> u_egress_merger/merge_data[79])
    failing    15 worst  -106.1 ps  u_core_reset -> u_egress_merger
    failing     2 worst   -25.9 ps  dock[4].u_lane_dock -> u_egress_merger

The placer spreads a fence's cells evenly, so a fence must be no larger than its unit needs. From
run 6 on, ``floorplan.tcl`` sizes each zone fence from the synthesized area of its cells at a density
of 0.5 (``ENGINE_FENCE_DENSITY``), centred on the spine, over the zone's width less the repeater
strip. Run 6 got a west fence of 34.0 x 217.1 um and an east fence of 24.0 x 44.0 um.

.. image:: engine_run6_placed.png

Run 6 took 456 s from RTL to the placed design at six threads (global placement 157 s, detailed
placement with the setup repair 125 s). At the end::

    corner slow: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 0.6 ps
    corner fast: setup WNS 216.0 ps, TNS 0.0 ps, hold WNS -5.5 ps
    cells 39043, cell area 5397 um2

============================ =========== =================================================
Stage (SS)                   slack (ps)  worst path
============================ =========== =================================================
ingress inputs               +290.6      ``ing_cmd_valid`` to ``u_ingress_port/cmd_taken``
counter table inputs         +290.1      ``ctr_req_ready`` to ``u_counter_table_port``
lane input buses             +198.3      ``u_dispatcher/in_up[7]`` to ``u_lane_3/in_up``
lane grants                  +357.9      merger ``grant_cipher[4]`` to ``u_lane_4``
egress outputs               +252.8      merger ``egr_data[171]`` to ``egr_data[171]``
ingress outputs              +173.3      ``ing_rd_page[20]`` to its port
counter table outputs        +125.6      ``ctr_req_addr[2]`` to its port
============================ =========== =================================================

The lane output buses are left out for the reason given in run 3: the lane's view starts its outputs
before the clock edge.

=================== =========== ============ ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)     hold (ps)  utilization  cells    SLVT share
=================== =========== ============ ========== =========== ======== ============
4                   -812.5      -847,023     -4.8       77.0%        47,318   12.9%
5                   -120.1      -2,219       -5.4       75.7%        39,303   13.1%
6                   +9.1        0            -5.5       75.7%        39,043   12.2%
=================== =========== ============ ========== =========== ======== ============

Hold is the worst of both corners, with ideal clocks. ``check_power_grid`` found every shape of VDD
and VSS connected. ``signoff run signoff/mee_engine.toml --early`` on run 6 gave SIGNOFF PARTIAL with
the placeholder views (``-D lane_views=build/engine/placeholder``), and failed with the lane's views,
which had no typical Liberty yet::

    error run: corner TT: there is no file build/engine/lane_views/mee_lane_typical.lib

Not run: clock tree, routing, hold repair and the shift mode in the flow.
