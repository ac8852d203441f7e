Lane run 3: outline from the routed size
========================================

Run 2 reached 49.6% after global route on 106.704 x 160.032 um. Its cells and macros (8,181 um2)
need a core of 15,733 um2 at 52%. Run 3 takes the next outline on the track grid with
height / width = 1.5, 104.112 x 156.192 um (813 reserved M6 tracks, phase 2), and is otherwise
run 2's flow on the same RTL (``GHASH_DIGIT_BITS`` = 32).

.. image:: lane_run3_placed.png

======================= ========= ========== ========== =========== ======== ============ =========
Stage                   WNS (ps)  TNS (ps)   hold (ps)  utilization  cells    SLVT share   hold bufs
======================= ========= ========== ========== =========== ======== ============ =========
run 2, global route     +0.2      0          +10.0      49.6%        37,000   7.2%         1,257
run 3, placed           +24.6     0          -3.6       50.3%        34,704   7.3%         0
run 3, clock tree       +0.4      0          +9.9       52.1%        36,866   7.1%         1,120
run 3, global route     +2.5      0          +10.0      52.1%        36,968   7.2%         1,223
======================= ========= ========== ========== =========== ======== ============ =========

Utilization counts cells, taps and both SRAMs over the core (15,690 um2). Global route found no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              336366        121630           36.16%             0 /  0 /  0
    M3              459194        206428           44.95%             0 /  0 /  0
    M4              349774         52753           15.08%             0 /  0 /  0
    M5              371026        101130           27.26%             0 /  0 /  0
    M6              176971          2129            1.20%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack 2.472

The lane through detailed placement took 543 s at 6 threads from a clean build folder, synthesis and
make overhead included. The clock tree took 81 s and global route 304 s. On the placed database
``make lane-check``, ``lane-check-fails``, ``lane-gate-fails`` and ``lane-early`` (SIGNOFF PARTIAL)
gave the expected results, and ``make lane-abstract`` wrote the LEF and the slow, typical and fast
Liberty views, each in a session of its own.

The chains hold 2,462 and 2,076 flops. They are split at the lane's middle, and the counter cache on
the west side is narrower than the tag buffer on the east.

Not run: detailed routing, so the routed utilization and the DRC count are still open; the figures
above are the flow's own, with placement or global-route parasitics and typical-only SRAM views.
