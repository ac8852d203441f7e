Engine run 18: an ECO on run 17's routed top, rerouted whole
============================================================

Cause
-----

Run 17's sign-off left 241 pins over the 0.32 ns slew limit at SS, setup -15.4 ps and hold
-6.5 ps. Its repair had run on global-route parasitics; detailed routing lengthened the wires.

Fix tried
---------

``flow/engine/eco.tcl`` (``make engine-eco``, on 14 threads, 44 minutes): run 17's routed top
extracted with OpenRCX and the platform's rules, the SDC sourced again on the routed tree, the
stitch's floating repeaters swept, then ``repair_design -slew_margin 10``, ``repair_timing``
(setup margin 10 ps, hold margin 10 ps, no buffer removal, no cloning) on that extraction, with
estimates for the changed nets; only new and resized cells moved. Since a detailed route in the
repair's own session restarts from every net while the old wires stand (run 16), every signal
wire was destroyed and the top routed again from a fresh global route::

    [INFO FLW-0990] routed, slow corner: setup -15.4 ps (TNS -308.7 ps), hold 12.7 ps (TNS 0.0 ps)
    [INFO FLW-0990] routed, fast corner: setup 225.0 ps (TNS 0.0 ps), hold -3.6 ps (TNS -5.4 ps)
    [INFO RSZ-0034] Found 295 slew violations.
    [INFO RSZ-0038] Inserted 77 buffers in 209 nets.
    [INFO RSZ-0032] Inserted 268 hold buffers.
    [INFO FLW-0991] repaired, ..., slow corner: setup 10.6 ps (TNS 0.0 ps), hold 20.8 ps (TNS 0.0 ps)
    [INFO FLW-0991] repaired, ..., fast corner: setup 225.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps)
    [INFO FLW-0992] 459 new or resized cells
    [INFO FLW-0996] wires of 50784 nets destroyed
    [INFO FLW-0993] after the ECO, slow corner: setup -39.8 ps (TNS -1252.5 ps), hold 14.6 ps (TNS 0.0 ps)
    [INFO FLW-0993] after the ECO, fast corner: setup 224.9 ps (TNS 0.0 ps), hold -1.9 ps (TNS -2.8 ps)

The extraction before the ECO read the same setup slack as run 17's sign-off (-15.4 ps), so it
stands in for sign-off's here. The global route had no overflow; detailed routing went 18,949,
3,536, 3,210, 257, 58, 23, 23, 26, 4, 3 and then 2 violations to round 15 (two M3 spacing
markers against VSS), wire length 1,213,899 um.

========================= =============== ===============
                          run 17          run 18
========================= =============== ===============
pins over the slew limit  241             76
setup at SS               -15.4 ps        -39.8 ps
hold at FF                -3.6 ps         -1.9 ps
detailed-route markers    0               2
========================= =============== ===============

(Setup and hold from the flow's own extraction, both corners in one session; slew from
``report_check_types -max_slew`` there.)

Verdict
-------

Not taken. The repair met setup on the old wires, and the new route, free to route every net
again, gave other wires and lost 50 ps on setup; it also left two markers. Run 17 stays the
routed top of record, and ``make engine-eco`` is kept out of the chain (``make engine-final``
follows ``engine-route``). The next try repairs on the routed extraction and reroutes only the
changed nets, which needs the old wires kept as the router's starting point; the sign-off and
final stage were not run on run 18.
