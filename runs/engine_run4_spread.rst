Engine run 4: supply rail on the die edge, and a spread dispatcher
==================================================================

Run 4 fixed the bottom row's supply. In run 3 the core equalled the die, so the VSS rail of the
first row lay on the die's south edge and pdngen dropped its vias::

    [WARNING PDN-0195] Removing 1000 via(s) between M1 and M2 at (18.0090 um, 0.0010 um) for VSS

Removing the edge rows was tried first. It moved the legalizer's site grid by one row against the
fences, and 169 to 180 cells in the top row of each fence then failed the placement check
(``Region placement check failed``, ``DPL-0033``), with or without the placement optimizer. The
fix that stands is in ``die.awk``: the core starts one row above the die's south edge and ends one
row below its north edge, and the south lanes sit at y = 0.320 um, the first M6-aligned place above
the first row. ``check_power_grid`` then found every shape of VDD and VSS connected on the placed
design.

.. image:: engine_run4_placed.png

The placement itself came out far worse than run 3, on the same RTL and lane views::

    corner slow: setup WNS -812.5 ps, TNS -847022.8 ps, hold WNS 7.2 ps
    cells 47318, cell area 7778 um2
    failing  2538 worst  -804.2 ps  u_dispatcher -> u_dispatcher
    failing   140 worst  -812.5 ps  u_counter_table_port -> u_counter_table_port
    failing   387 worst  -552.2 ps  u_ingress_port -> u_dispatcher

In run 3 global placement of the west zone had diverged and fallen back to an earlier iteration
(overflow 0.154), which left the dispatcher packed about the spine. In run 4 it converged and
spread the dispatcher evenly over the whole 360 um of its fence, as the picture shows. Its internal
nets grew so long that ``repair_design`` added 8,002 buffers (970 in run 2), and the setup repair
could only reach -801 ps.

Fix for run 5: the west fence spans 220 um about the spine, enough for the dispatcher's 3,900 um2
at about 55%, and the west pins are packed into 180 um about the spine, so that they face it.
Hold in the table is the worst of both corners, with ideal clocks.

=================== =========== ============ ========== =========== ======== ============
Run                 WNS (ps)    TNS (ps)     hold (ps)  utilization  cells    SLVT share
=================== =========== ============ ========== =========== ======== ============
3                   -0.9        -0.9         -11.1      75.7%        37,812   12.7%
4                   -812.5      -847,023     -4.8       77.0%        47,318   12.9%
=================== =========== ============ ========== =========== ======== ============

Not run: clock tree, routing, hold repair and the shift mode in the flow.
