Engine run 3: placed with the lane's own views
==============================================

Run 3 repeated run 2 with the lane's first abstract in place of the placeholder: its LEF
(106.704 x 160.032 um, the M6 tracks the lane may use obstructed, every reserved track open) and
its slow and fast Liberty views, written from the placed lane with ideal clocks (``make
lane-abstract``). A copy of the three files was taken at the start of the run, so that the run saw
one consistent set. Synthesis through placement took 551 s at six threads.

.. image:: engine_run3_placed.png

The setup repair at the end of placement started from -113.3 ps and legalization left::

    corner slow: setup WNS -0.9 ps, TNS -0.9 ps, hold WNS -7.7 ps
    corner fast: setup WNS 173.8 ps, TNS 0.0 ps, hold WNS -11.1 ps
    cells 37812, cell area 5400 um2
    failing     1 worst    -0.9 ps  u_dispatcher -> u_dispatcher
        (u_dispatcher/queue_read[0] -> u_dispatcher/lane_bus[4].bus_data[15])

Worst slack of each interface stage at SS:

============================ =========== =================================================
Stage                        slack (ps)  worst path
============================ =========== =================================================
ingress inputs               +343.9      ``ing_cmd_valid`` to ``u_ingress_port/cmd_taken``
counter table inputs         +314.9      ``ctr_rsp_valid`` to the response clock gate
lane input buses             +154.0      ``u_dispatcher/in_up[7]`` to ``u_lane_3/in_up``
lane grants                  +340.5      merger ``grant_cipher[4]`` to ``u_lane_4``
lane output buses            (+1104.8)   not trusted, see below
egress outputs               +322.6      merger ``egr_data[2]`` to ``egr_data[2]``
ingress outputs              +239.3      ``cmd_ready`` to ``ing_cmd_ready``
counter table outputs        +205.7      ``ctr_req_valid`` to ``ctr_req_valid``
============================ =========== =================================================

The longest lane input is the far column's: ``u_lane_3/in_up`` arrives at 653 ps, 295 ps of it on
the last repeater's wire, against the lane's setup of 77 ps.

The output-bus figure cannot be used. The lane's view carries a clock-tree path on ``clk``
(``max_clock_tree_path`` 767 ps rise, 586 ps fall, ``min_clock_tree_path`` 0) although the lane
had no tree yet, and the timer then starts every lane output before the clock edge::

       0.0 ^ u_lane_4/clk (mee_lane)
    -628.3 ^ u_lane_4/out_cipher_req (mee_lane)

A lane view written after the lane's clock tree is the next input. Until then the output buses are
judged by run 2, whose placeholder gave every lane output 90 ps after the edge and in which no
output-bus path failed.

=================== =========== ========== ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)   hold (ps)  utilization  cells    SLVT share
=================== =========== ========== ========== =========== ======== ============
2, placeholder      -14.7       -30.6      -9.7       75.8%        38,992   12.3%
3, lane view        -0.9        -0.9       -11.1      75.7%        37,812   12.7%
=================== =========== ========== ========== =========== ======== ============

The power grid of this run left the cells of the bottom row without a VSS via: the row's outer rail
lay on the die's edge, and pdngen removed its vias (``PDN-0195``). Run 4 deals with it.

Not run: clock tree, routing, hold repair and the shift mode in the flow.
