Engine runs 11 to 13: west zone, clock balance and the first global route
=========================================================================

Runs 11 to 13 take the pop change of the queue head (run 10's record) and the lane abstract that
opens its pins, and differ in the west zone and the clock balance.

West zone
---------

Run 11 kept run 10's 64 um west zone at a fence density of 0.4 (58.0 x 180.1 um). The dispatcher
spread over it and placement ended far worse than in run 10, with broadcast selects such as the
wait register into eight beat stores crossing the whole fence::

    u_counter_table_port/round_robin -> stage_counter     63 endpoints   -355.7 ps
    u_dispatcher/lane_bus[*].send_key_upper -> bus_data  265 endpoints   -340.4 ps
    u_dispatcher/wait_lane -> lane_bus[*].beat_store     870 endpoints   -322.9 ps

Run 12 narrowed the zone to 46 um at 0.5 (a fence of 40.0 x 210.6 um) and placed at -125.7 ps
with TNS -56.5 ns on the same RTL.

Clock balance
-------------

The tree builder delays the gated registers behind the macro tree it shares with the lanes. The
balance of run 12 measured mean arrivals on the shortest paths, which are timed at the fast
corner, and saw the free registers 43 ps early. At the slow corner they were 200 ps early, and
run 12's tree repair ended at -192.1 ps on paths from gated registers into free ones. Run 13
measures on the longest paths and sizes each chain from a measured stage delay::

    8402 gated clk flops at 779.7 ps, 848 free ones at 576.3 ps
    register_delay: 8 buffers, mean arrival 783.0 ps against 779.7 ps
    axil_clk_delay: 20 buffers, mean arrival 758.2 ps against 765.3 ps

Its tree repair ended at -115.1 ps with TNS -51.9 ns, and the log's last hold-repair line counted 8,696 buffers (its last pass only) for
+8.4 ps. The mean insertion delay of about 780 ps at the slow corner is large, because the tree
builder delays every gated branch to the lanes' insertion delay.

Global route
------------

The router dropped the tree's spacing rule net by net when it met overflow and restarted its rounds
each time, 23 minutes a restart. The rule now comes off every net before global route. With five
rounds the route ends with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1400687        865159           61.77%            12 /  1 / 234267
    M3             1731450        688782           39.78%             2 / 12 / 80946
    M4             1377247        754955           54.82%            11 /  1 / 138246
    M5             1296924        292067           22.52%             1 / 11 / 22851
    M6              939348        415326           44.21%             8 /  0 / 43795
    M7              830409         78719            9.48%             0 /  4 / 368
    Total          7576065       3095008           40.85%            34 / 29 / 520473

.. image:: engine_run13_congestion.png

The first 20,000 overflowing gcells of the congestion report, in red over the clocked top. Of the
overflow they list, 87% lies over the lanes, where the router counts no horizontal or vertical
capacity at all, so the reserved M6 tracks count as blocked. Most of it is over lanes 0 and 4: the
dispatcher's outputs leave a fence that reaches 85 um above and below the spine, and the router
takes them east over the first column rather than down the west zone into the spine. In the listed
gcells the spine itself overflows by 7,192 on its horizontal layers. M7 is 9.5% used.

This is R11's case. The west zone's height sets how far the buses must fan in, and the west zone's
width how many vertical tracks carry them. Run 14 tries a zone of 100 um, whose fence (94 x 89 um)
reaches only 25 um beyond the spine.

======= ============= ============== ============= ===========
Run     west zone     placed WNS     after tree    global route
======= ============= ============== ============= ===========
11      64 um, 0.4    -355.7 ps      -310.0 ps     not run
12      46 um, 0.5    -125.7 ps      -192.1 ps     stopped
13      46 um, 0.5    (run 12's)     -115.1 ps     overflow 520,473
======= ============= ============== ============= ===========

Slack is the flow's, at the slow corner, with placement parasitics.
