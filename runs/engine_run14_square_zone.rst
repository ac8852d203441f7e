Engine run 14: a wide, short west zone
======================================

Run 13's global route showed the dispatcher's outputs crossing the first lane column from a
west-zone fence 210.6 um tall, and its placement showed the broadcasts inside the dispatcher
crossing the same height. Run 14 widens the west zone to 100 um, which moves every column 54 um
east (die 563.652 x 348.030 um), and the fence becomes 94.0 x 89.4 um at the same density of 0.5,
reaching 25 um above and below the spine. Everything else is run 13's flow.

.. image:: engine_run14_cts.png

============================= ==================== ====================
                              runs 12 and 13       run 14
============================= ==================== ====================
west-zone fence (um)          40.0 x 210.6         94.0 x 89.4
placed WNS, TNS               -125.7 ps, -56.5 ns  -2.9 ps, -9.9 ps
setup after the tree          -115.1 ps            -0.1 ps
hold after the tree           +8.4 ps              -18.0 ps
hold buffers after the tree   not counted          4,547
global route overflow         520,473              110,820
============================= ==================== ====================

The balance put the free registers and ``axil_clk`` within 11 ps and 6 ps of the gated
registers' mean arrival at the slow corner (796.5 and 788.0 ps against 807.7 ps). Hold repair
left a few shift paths unrepaired, worst ``u_counter_table_port/stage_valid/SI`` at -18.0 ps,
which the routed top's ECO has to take.

An earlier version of this record gave 189 hold buffers for run 14 and 8,696 for run 13, from the
log's closing RSZ-0032 line. That line counts only the repair's last pass. Counted by instance
name (``hold*``) in the tree stage's database, run 14 holds 4,547 hold buffers, and run 15 the
same; run 13's database was not kept, so its total is not known.

The global route still overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1912276        694298           36.31%             9 /  1 / 75514
    M3             2357779        479478           20.34%             1 / 10 / 8037
    M4             1879863        629478           33.49%             7 /  1 / 21643
    M5             1767680        168238            9.52%             1 /  7 / 1509
    M6             1282068        338137           26.37%             5 /  0 / 4094
    M7             1139274         12068            1.06%             0 /  2 / 23
    Total         10338940       2321697           22.46%            23 / 21 / 110820

.. image:: engine_run14_congestion.png

The 16,975 overflowing gcells, in red. 84% of the listed overflow lies over the lanes of the first
two columns within about 60 um of the spine, in the rows of reserved M6 tracks that the buses to
the far columns take, where the router counts no capacity. 14% is in the spine between the first
two columns. The rest is in the west zone.

Detailed route
--------------

Global route now keeps its routes with their overflow: the stage's incremental routes, which
change nothing here and dropped every route under overflow, are left out, and so is the antenna
repair after it (no diode in the kit, and it found no violation). The detailed router's first
round on 14 threads took 19 minutes and 21.7 GB and ended with 345,555 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0  14987      0  17871      0  14260      0   5333      0
    EOL                  0   1151      0    553      0    604      0    146      0   7870      0    583
    Metal Spacing       91    821      0   2573      0    574      0   1072      0  10993      0    773
    Short                0  12537    306  26403   2491  17810   3874  30534   6055  12912    876   1475
    eolKeepOut           0   5874      0  12662      0  17464      0  44847      0  47440      0   3465

    Total wire length = 1341239 um (M2 346546, M3 272817, M4 374872, M5 99569, M6 232021, M7 15411)

At 19 minutes a round, the five rounds allowed would not have ended within this pass, so the
route was stopped after the first. A single round with its violation report gives their
positions for the next pass. M6 carries 232 mm of wire and 47,440 end-of-line keep-out
violations, and M5 another 44,847: the rows of reserved tracks over the lanes and the lanes' pin
band are where the next pass looks first. M7 is nearly unused (15 mm).

Not run on run 14: detailed routing to the end, the final stage, GDS, extraction, the engine's
sign-off run, flat timing, the top's scan shift simulation and the bus plan's figures.
``signoff run signoff/mee_engine.toml --early`` on run 14's placed database gives SIGNOFF PARTIAL
with lock, placement (taps), sdc, constrained and exceptions passing in both modes.

Trial: the lane's own M6 shapes as its only M6 obstructions
-----------------------------------------------------------

The abstract blocks every M6 track of the lane that is not reserved, 1,242 strips, although the
lane routes only 1.6 mm of its own wire on M6. As a trial outside the flow, the abstract was
written again from the routed lane without those strips, so that its M6 obstructions are the
lane's real M6 shapes (358 rectangles), and run 14's clocked placement was routed globally with
it through its DEF (same layer adjustment, five rounds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1912276        575607           30.10%             5 /  0 / 3062
    M3             2357779        407665           17.29%             0 /  7 / 31
    M4             1879863        591686           31.47%             6 /  0 / 2741
    M5             1772100        206826           11.67%             0 /  5 / 213
    M6             2152374        494379           22.97%             6 /  0 / 14471
    M7             2651506         48982            1.85%             1 /  5 / 5541
    Total         12725898       2325145           18.27%            18 / 17 / 26059

The router's M6 resources grow from 1,282,068 to 2,152,374 and its M7 resources from 1,139,274 to
2,651,506, and the overflow falls from 110,820 to 26,059. With the strips, the router also counts
most of M7 over the lanes as unusable. The reserved tracks stay free of lane wiring either way.
The trial was not taken further in this pass: the abstract in the flow still has the strips.

Notes carried from the flow scripts
-----------------------------------

The flow leaves the antenna repair out from this run on. The kit has no diode, and on this run
the repair found no violation but dropped the routes that the extraction reads.
