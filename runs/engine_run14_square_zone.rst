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
hold buffers in the tree step 8,696                189
global route overflow         520,473              110,820
============================= ==================== ====================

The balance put the free registers and ``axil_clk`` within 11 ps and 6 ps of the gated
registers' mean arrival at the slow corner (796.5 and 788.0 ps against 807.7 ps). Hold repair
left a few shift paths unrepaired, worst ``u_counter_table_port/stage_valid/SI`` at -18.0 ps,
which the routed top's ECO has to take.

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
