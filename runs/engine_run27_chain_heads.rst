Engine run 27: chain heads and branch drive, judged to global route
=====================================================================

Cause
-----

Engine run 26 (the release build) missed setup only on the scan input ``scan_in[6]``, whose chain
head was the tail of a repeater string that timing-driven placement had put on the pre-stitch net
(runs/engine_run26_release.rst). Its register tree also kept BUFx8 level-3 branches carrying up to
64 fF (123 ps at SS), the cause of run 25's port skew. Commits bfe4059 and 40ddadf change the
stitch and the tree.

Run
---

The flow of commit 10e6cff (both changes) in a clean clone, through the tree and then global
route, with lane run 7's views (``make engine-cts`` and ``make engine-grt``,
``ENGINE_LANE_VIEWS`` at the release build's views, 6 threads, beside the release build's
sign-off run). Nothing was routed in detail.

The stitch's own lines::

    [INFO FLW-0928] 16 chain heads moved to their port buffers, 59 unloaded buffers taken out
    [INFO FLW-0925] 8 of 8 register tree branches resized to BUFx16f_ASAP7_75t_L

Results
-------

=================================== =========================== ===========================
Step                                Run 26                      Run 27
=================================== =========================== ===========================
Placement setup (slow, ideal)       -232.6 ps, one endpoint     -1.4 ps (TNS -4.6 ps)
Tree step setup / hold              -306.0 / +9.9 ps            +0.8 / +9.8 ps
Tree hold buffers                   8,378                       8,745
Free registers' mean arrival (SS)   583.4 ps                    567.6 ps
Port registers from the mean (SS)   -32.6 to +24.7 ps           -40.3 to +24.8 ps
Global route, before its repair     -451.4 ps, 760 endpoints    -367.3 ps, 748 endpoints
Global route after repair           -324.9 ps                   +19.4 ps after the setup repair (47 buffers, 408 resized); the hold repair was still running when this was written
=================================== =========================== ===========================

The chain heads take the scan input off the critical list at every stage: placement now ends at
-1.4 ps, and the tree at +0.8 ps with no setup miss. Before the global route's repair, both runs
start far below zero on functional paths (run 27: ``u_egress_merger/merge_data[64]``), which
the first global route's parasitics show and placement's estimate does not; the repair takes
them back to +19.4 ps against the repair's 20 ps margin (worst ``u_egress_merger/u_egress_gate/u_icg/ENA``), as on run 25 (+20.1 ps).

Not run or not checked
----------------------

Detailed routing, the ECO and sign-off did not run on this flow. The port registers' spread is
a placement estimate, not sign-off's port skew.
