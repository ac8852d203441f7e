Lane run 2: reset budget and chains by clock gate
=================================================

Run 1 missed setup after the clock tree on the 24 clock-gate enables, all of them paths from ``rst_n``
(``lane_run1_first_place.rst``), and needed 3,993 hold buffers, nearly all on scan SI inputs. Two
changes went into run 2, on the same RTL and outline (106.704 x 160.032 um):

* The reset's outside budget is 25% of the period, because the top's last reset stage sits in the
  spine beside the lane. The buses keep 60%.
* The chains are stitched by clock net first and by place second, so most shift paths stay inside
  one branch of the tree. A shift path has no gate in it, so skew between two branches needs a hold
  buffer (SDFH's SI hold time is 2.8 ps at FF, with 8 ps of uncertainty and the flow's 10 ps margin).

.. image:: lane_run2_placed.png

==================== ========= ========== ========== =========== ======== ============ =========
Stage                WNS (ps)  TNS (ps)   hold (ps)  utilization  cells    SLVT share   hold bufs
==================== ========= ========== ========== =========== ======== ============ =========
run 1, clock tree    -33.8     -706.8     +9.7       50.9%        39,758   6.7%         3,993
run 2, placed        -9.0      -10.7      -2.7       47.9%        34,699   7.3%         0
run 2, clock tree    +0.4      0          +9.7       49.6%        36,930   7.2%         1,188
run 2, global route  +0.2      0          +10.0      49.6%        37,000   7.2%         1,257
==================== ========= ========== ========== =========== ======== ============ =========

Placed timing uses ideal clocks, and the tree's figures come from the flow's own repair at both
corners. The worst placed path is inside the AES core::

    Startpoint: u_aes.busy$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_aes.substituted[75]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       80.4   busy clock to output
      272.8   ready select: INV, NAND2, BUFx10 (fanout 81, 72 ps of wire), BUFx2 (fanout 14)
      502.6   key expansion S-box and round logic, ten gates
       37.2   library setup time, 25.0 uncertainty
       -9.0   slack (VIOLATED)

The select derived from ``busy`` and ``final_round`` steers 256 multiplexer bits, and its buffer
tree takes a third of the period. After the tree every path met setup, but this one has no margin
left for the wire that routing adds.

The lane through detailed placement took 539 s at 6 threads, synthesis included (make overhead
too), and the clock tree another 108 s. ``make lane-check``, ``lane-check-fails``, ``lane-gate-fails``
and ``lane-early`` (SIGNOFF PARTIAL) gave the expected results on this database, and
``make lane-abstract`` wrote the LEF and both Liberty views.

Global route
------------

We ran ORFS's global route stage on this database as well (226 s, most of it pin access). It found no
overflow, with the reserved tracks taken out of M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              359171        118720           33.05%             0 /  0 /  0
    M3              485424        203322           41.89%             0 /  0 /  0
    M4              371718         52806           14.21%             0 /  0 /  0
    M5              389713        103985           26.68%             0 /  0 /  0
    M6              186696          3043            1.63%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack 0.200

Sizing
------

Utilization went from 47.9% placed to 49.6% after the tree, hold repair and global route, with 1,257
hold buffers in all. Cells and macros take 8,181 um2, so 52% needs a core of 15,733 um2. The next
outline on the track grid with height / width = 1.5 is 104.112 x 156.192 um (core 15,704 um2, 52.1%),
which run 3 uses.

Not run: detailed routing, and therefore the routed utilization and DRC count. Sign-off timing was
not run; the figures above are the flow's estimates with placement or global-route parasitics and
typical-only SRAM views.
