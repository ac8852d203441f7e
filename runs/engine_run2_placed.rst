Engine run 2: placed on the placeholder lane
============================================

Run 2 took the fixes of run 1 through synthesis, floorplan and placement (``make engine-place``,
548 s at six threads) on the same placeholder lane, so its slack still leaves out the lane's own
clock-to-output and setup times.

.. image:: engine_run2_placed.png

The picture shows the lanes in grey with their pin edges dark, the dispatcher and the other west
zone units in blue, the docks in orange, the merger in green and repeaters in black. Fences are
outlined in red.

Without the platform's adder map the top synthesized to 34,540 cells, 2,390 fewer than in run 1.
Detailed placement adopted 2,815 port buffers and repeaters into the fences and legalized every
cell. The setup repair at the end of placement started from -103.6 ps and stopped at +0.05 ps,
and legalization after it left::

    corner slow: setup WNS -14.7 ps, TNS -30.6 ps, hold WNS -7.7 ps
    corner fast: setup WNS 156.8 ps, TNS 0.0 ps, hold WNS -9.7 ps
    cells 38992, cell area 5555 um2
    failing     5 worst   -14.7 ps  u_dispatcher -> u_dispatcher
        (u_dispatcher/queue_read[1] -> u_dispatcher/lane_bus[7].bus_data[18])
    failing     1 worst    -4.8 ps  u_dispatcher -> u_ingress_port
        (u_dispatcher/queue_read[0] -> u_ingress_port/u_read_gate/u_icg/ENA)

=================== =========== ========== ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)   hold (ps)  utilization  cells    SLVT share
=================== =========== ========== ========== =========== ======== ============
1, no repair        -2838.6     -416,250   -9.3       75.9%        43,833   n/a
2                   -14.7       -30.6      -9.7       75.8%        38,992   12.3%
=================== =========== ========== ========== =========== ======== ============

Hold is the worst of both corners, with ideal clocks. Utilization counts the lanes, which take 136,607 of the 187,633 um2 of core. The top's own cells
fill 5,555 um2, of which 7,376 cells are buffers. ``signoff run signoff/mee_engine.toml --early``
on this placement, with the placeholder views given by ``-D lane_views``, gave SIGNOFF PARTIAL
(lock, placement taps, sdc, constrained and exceptions pass).

Not run: clock tree, routing, hold repair and the shift mode in the flow.
