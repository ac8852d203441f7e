Lane run 1: first placed lane
=============================

The complete lane RTL was taken through synthesis, floorplan, placement and the clock tree
(``make lane-cts``, ``GHASH_DIGIT_BITS`` = 32) on a first outline of 106.704 x 160.032 um. The outline
came from the synthesized area, with scan, taps and about 15% of repair growth added, at 52%.

.. image:: lane_run1_placed.png

Synthesis
---------

=============================== ========== ==========
Figure                          32-bit     16-bit
=============================== ========== ==========
cells                           36,269     31,741
cells without ABC buffers       32,399     28,476
flip-flops                      4,538      4,555
SLVT share                      15%        14%
area with both SRAMs (um2)      7,510      6,995
=============================== ========== ==========

The 16-bit column was synthesized from a copy of the same RTL with the parameter's default changed in
the copy. At either width the lane is above the 27,000 of the plan, and 16 bits is nearer to it
(4,741 cells above, against 9,269).

Placement gate
--------------

The first placement stopped in the gate at the end of detailed placement::

    open supply pin place6740/VDD
    GATE FAIL: 4620 supply pins are not connected
    [ERROR FLW-0940] placement gate: 1 failures

The buffers that ``repair_design`` adds have no supply connections until ``global_connect`` runs
again. The gate now runs ``global_connect`` first, and then passed::

    worst slack max 15.91
    worst slack min -9.51
    tns max 0.00
    [INFO FLW-0941] placement gate: constraints, macros and supplies pass

The lane through detailed placement took 482 s at 6 threads (synthesis 95 s, global placement 191 s).
``make lane-check`` passed, ``make lane-check-fails`` failed on ``tests/cases/lane_off_grid.tcl`` as
it must, and ``make lane-early`` gave SIGNOFF PARTIAL.

Clock tree
----------

After the tree and repair the setup slack was -33.8 ps, all of it on the 24 clock-gate enables::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_input.g_desc[1].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
      283.8   reference register clock arrival (mean)
      545.4   input external delay (60% of the period)
      138.6   port to enable: two buffers 57.1, OAI21 (reset OR) 33.6, wires 47.9
      129.6   ICG clock arrival, then 79.5 library setup time and 25.0 uncertainty
      -33.8   slack (VIOLATED)

``rst_n`` reaches every ``clock_gate`` enable through the OR with the reset, without a register at the
lane's edge, and the gates are clocked about 150 ps ahead of the registers. The top's reset pipeline
puts its last stage in the spine beside the lane, so the reset budget is now 25% of the period
instead of the 60% of the buses. Every other endpoint met setup (worst +7.3 ps,
``u_counter.state[1]``). Hold met at +9.7 ps with 3,993 hold buffers, nearly all on the scan SI inputs.

==================== ========= ========== ========== =========== ======== ============
Stage                WNS (ps)  TNS (ps)   hold (ps)  utilization  cells    SLVT share
==================== ========= ========== ========== =========== ======== ============
placed               +15.9     0          -9.5       47.9%        34,706   7.3%
clock tree, repaired -33.8     -706.8     +9.7       50.9%        39,758   6.7%
==================== ========= ========== ========== =========== ======== ============

Not run: global and detailed routing, and the shift mode in the flow (sign-off times it).
