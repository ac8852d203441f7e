Engine run 19: the routed ECO on run 17, with the global routes kept
=====================================================================

Cause
-----

Run 18 repaired run 17's routed top on its own extraction and then routed it again from a fresh
global route. The new routes differed from the old ones and took 50 ps of setup back. Run 19
keeps the old global routes as the detailed router's guides and gives new guides only to the
nets that the repair changed.

Fix
---

``flow/engine/eco.tcl`` now opens an incremental global route before the repair and closes it
after the legalisation, so that only the changed nets get new guides. We first kept the old
wires too and destroyed only those of the 1,482 changed nets, but the detailed router then
routed every net again over the old wires::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 727803 violations.
        Completing 20% with 934313 violations.

That session was stopped. The stage now destroys every signal wire and lets the router follow
the kept guides (on 8 threads, 50.5 minutes of detailed routing, 37.0 GB peak)::

    [INFO FLW-0990] routed, slow corner: setup -15.4 ps (TNS -308.7 ps), hold 12.7 ps (TNS 0.0 ps)
    [INFO FLW-0990] routed, fast corner: setup 225.0 ps (TNS 0.0 ps), hold -3.6 ps (TNS -5.4 ps)
    [INFO RSZ-0034] Found 626 slew violations.
    [INFO RSZ-0038] Inserted 243 buffers in 431 nets.
    [INFO RSZ-0032] Inserted 265 hold buffers.
    [INFO FLW-0991] repaired, ..., slow corner: setup 10.6 ps (TNS 0.0 ps), hold 20.8 ps (TNS 0.0 ps)
    [INFO FLW-0992] 769 new, resized or moved cells; wires of 49799 nets destroyed, guides kept
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0993] after the ECO, slow corner: setup -16.6 ps (TNS -38.7 ps), hold 16.2 ps (TNS 0.0 ps)
    [INFO FLW-0993] after the ECO, fast corner: setup 225.5 ps (TNS 0.0 ps), hold 3.2 ps (TNS 0.0 ps)

Three endpoints still miss setup at SS: ``u_dispatcher/read_len[12]`` (-16.6 ps),
``u_lane_3/in_data[31]`` (-14.3 ps) and ``u_dispatcher/read_kind`` (-7.8 ps).

======================== ============ ============= ===========
                         run 17       run 18        run 19
======================== ============ ============= ===========
setup at SS (TNS)        -15.4 (-309) -39.8 (-1253) -16.6 (-39)
hold at FF               -3.6         -1.9          +3.2
pins over the slew limit 241          76            5
detailed-route markers   0            2             0
======================== ============ ============= ===========

(The flow's own OpenRCX extraction, both corners in one session; slew from
``report_check_types -max_slew`` there. On run 17 this extraction read the same setup as
sign-off, and hold 2.9 ps better than sign-off's fast corner.)

Verdict
-------

Kept guides keep most of the repair: TNS falls by a factor of eight, slew misses from 241 to 5
and hold is met, but the new wires still take 27 ps from the worst path that the repair had
brought to +10.6 ps. The next ECO repairs with margins for that (setup 35 ps, hold 15 ps, slew
30%), and ``make engine-final`` now runs the stage after the detailed route. Sign-off was not
run on run 19, whose placement and grid are run 17's; the next full run (engine run 20) takes
the new grid, the port-register balance and the kept reset pipelines as well.

Notes moved from the flow
-------------------------

The ECO's margins in the flow (setup 35 ps, slew 30%) come from this run. As the flow's comments
recorded it, the repair to +10.6 ps of setup came out at -16.6 ps once routed again, and with a
slew margin of 20% 5 of the 241 slew misses stayed.
