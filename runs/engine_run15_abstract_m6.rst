Engine run 15: the lane's own M6 shapes in its abstract
=======================================================

Run 15 is run 14 with the lane abstract that the trial of run 14's record used: the lane's M6
obstructions are its own M6 shapes (358 rectangles) instead of strips over every unreserved
track (1,242 strips). The reserved tracks stay free of lane wiring either way. Placement and the
clock tree come out as in run 14 (placed -2.9 ps, -0.1 ps setup and -17.9 ps hold after the
tree), since the abstract's M6 does not enter them.

The global route in the flow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1912276        578173           30.23%             5 /  0 / 3054
    M3             2357779        414838           17.59%             0 /  7 / 36
    M4             1879863        591222           31.45%             6 /  0 / 2924
    M5             1772100        202422           11.42%             0 /  5 / 215
    M6             2152374        492395           22.88%             6 /  1 / 14070
    M7             2651506         45856            1.73%             0 /  5 / 5454
    Total         12725898       2324906           18.27%            17 / 18 / 25753

.. image:: engine_run15_congestion.png

The 14,143 overflowing gcells in red. 77% of the listed overflow lies over the lanes, nearly all
of it over the west edge of lanes 0 and 4, where the dispatcher's outputs leave a fence that
reaches 25 um above and below the spine and turn east over the first lane. 22% is in the spine,
1% in the west zone. The next pass has to bring the west zone's outputs into the spine before
the first column, with a fence no taller than the spine at its east edge or a corridor kept
free of cells between the fence and the first lane.

================= ========== ==========
Global route      run 14     run 15
================= ========== ==========
M6 resources      1,282,068  2,152,374
M7 resources      1,139,274  2,651,506
overflow          110,820    25,753
================= ========== ==========

Detailed route, first round
---------------------------

One round of the detailed router, on 14 threads (``DETAILED_ROUTE_END_ITERATION=1`` on the
command line, for time), took 19 minutes and ended with 30,090 violations, against 345,555 after
run 14's first round::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    513      0    265      0    292      0     31      0
    EOL                  0    954      0    455      0    369      0    107      0     40      0      1
    Metal Spacing       74    613      0    887      0    401      0    258      0   1559      0      1
    Recheck             22   2524      0   2144      0    839      0    352      0    120      0      2
    Short                0   2805    139   2573     29    833     64    482     90    521      2      4
    eolKeepOut           0   5097      0   1438      0   2081      0    588      0    516      0      3

    Total wire length = 1342437 um (M2 318414, M3 244296, M4 357696, M5 118880, M6 276795, M7 26352)

M6 carries 277 mm of wire. Not run on run 15: the further rounds of detailed routing, the final
stage, GDS, extraction, the engine's sign-off run, flat timing, the top's scan shift simulation
and the bus plan's figures.
