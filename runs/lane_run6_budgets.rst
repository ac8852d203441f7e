Lane runs 5 and 6: the lane closed at the budgets of the routed top
====================================================================

Cause
-----

Lane run 4 was closed with 60% of the period outside the lane on every port and an earliest
arrival at the mean clock, and its views were taken at an ideal input edge. Engine run 22 showed
what that cost at the boundary (runs/engine_run23_boundary_grt.rst): hold buffers on the lane's
input paths, four of them on ``in_data[33]``, that slowed the far columns, and views that read
every lane's boundary more kindly than flat timing did.

Fix
---

The lane's constraints take the budgets of the specification (Lane port budgets): the input bus
70% of the period outside with an earliest arrival of 40 ps, grants and counter credit 55%,
``rst_n`` 20%, every other port 60%. The same figures stand under ``[[timing.port]]`` in
``signoff/mee_lane.toml``, whose sdc check passed on them (20 of 20 items) before the run. The
views are written at the 150 ps input edge for setup and an ideal one for hold, with a
``max_transition`` of 150 ps on every input but the clock.

Lane run 5 is the lane of ``make signoff`` on commit badfa9a (engine run 24), from a clean
checkout: 3,125 s to GDS with 8 threads, 105 s for the views. Its sign-off failed on setup alone::

    FAIL  slack        35 of 36 items passed, 94 s
            fail setup/func/SS: -0.009619 ns (at least 0), u_ghash.busy$_SDFF_PN0_/QN to u_ghash.accumulator[89]$_SDFFE_PP0P_/D; 12 of 9647 endpoints miss, by 0.04337 ns in all
    SIGNOFF FAIL mee_lane (not signed off): 26 passed; failed: slack

The miss is inside the GHASH unit, not at a port. The new budgets changed the timing-driven
placement, and the repair, which kept no setup margin, left the global route at +0.7 ps, from
which detailed routing took 10 ps. Lane run 4 had left global route at +42.4 ps and signed off
at +24.7 ps (18 ps to routing).

Lane run 6 keeps 20 ps of setup in every repair (``SETUP_SLACK_MARGIN``, commit 209a762) and is
otherwise run 5, built from a clean clone of that commit.

Results
-------

=================== ============== ============== ==============
Figure              Lane run 4     Lane run 5     Lane run 6
=================== ============== ============== ==============
Placement setup     +78.9 ps       +61.8 ps       +61.8 ps
Tree step setup     +61.4 ps       +24.1 ps       +24.1 ps
Global route setup  +42.4 ps       +0.7 ps        +37.3 ps
Sign-off setup (SS) +24.7 ps       -9.6 ps        +43.7 ps
Sign-off hold (FF)  +4.8 ps        +1.2 ps        +1.7 ps
Cell area           4,874.5 um2    4,829.3 um2    4,829.3 um2
Power               27.9 mW        27.8 mW        27.8 mW
Verdict             PASS, 27       FAIL, 26       PASS, 27
=================== ============== ============== ==============

Lane run 6 reads ``SIGNOFF PASS mee_lane: 27 passed`` (signoff 1.6d, ``--record``; ``lock`` not
applicable outside the project's checkout). Its die is 102.384 x 153.632 um (15,729 um2, the
goal's limit being 15,730 um2). The cell area is 45 um2 below run 4's, which fits the input
paths' hold buffers that the new budget left out (they were not counted). The hold margin is
thin at +1.7 ps, and flat timing of the top is the check that reads it with the top around.

The views change at the input bus as planned (slow view, ``in_data[33]``, rise)::

                  run 4 view   run 5 view
    setup         -91.6 ps     -137.6 ps
    hold (fast)    84.1 ps      130.8 ps

The top gains 46 ps of setup at every input bus bit and must deliver the bus 47 ps later at FF,
which its near columns can afford.

.. image:: lane_run6_routed.png

Engine run 24 was built with lane run 5's views. Lane run 6's views differ from them only where
the GHASH repair touched the lane; the top has not been timed with them yet.

Notes carried from the flow scripts
-----------------------------------

The early cell derate of 0.88 that the top's constraints give the lane's view cells was read on
this lane. Timed alone on its extraction, the routed lane of run 6 reaches its outputs at the
earliest at 0.886 of the view's clock-to-output at FF and 0.898 at SS (``scan_out[0]``), and at
0.892 and 0.908 on the data outputs, where the top's early derate of 5% alone would leave 0.95.
