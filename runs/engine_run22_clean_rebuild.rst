Engine run 22: the top rebuilt from a clean checkout, tree balance and ECO estimates
====================================================================================

Cause
-----

Engine run 21 stopped at global route with the lane input limit (runs/engine_run21_lane_input_slew.rst).
Run 22 builds the top again from synthesis, in the same clean clone and build folder, on commit
0d2a7f3, whose views carry no input limit, with every other change of run 21:

* The lane reset stages' clock: the two later stages of each lane behind a BUFx4 of their own
  on the lane's clock net (sign-off of run 20: 119.4 ps of clock-pin slew at TT against 60).
* Late port registers, or their clock gates, moved to earlier leaves (run 20: 56.0 ps of port
  skew at SS against 45.45).
* The ECO's new nets estimated from the incremental global route (run 20's ECO timed them
  without wires, EST-0027), and its hold margin at 25 ps (was 15).
* ``reset_stages.tcl`` after the tree and ``east_straps.tcl`` after the grid, where run 20 ran
  them only in its ECO.

The lane of run 21 (identical to lane run 4) stands; its views were written again without the
limit. The engine flow ran as ``make engine-final`` with 14 threads, and the lane's sign-off
beside it with 2 cores; the remaining steps of ``make signoff`` then ran one by one with the
same commands (``scripts/signoff.sh``), some side by side.

Placement and tree
------------------

Placement is run 20's to the figure (1,495 repair buffers, setup -3.7 ps, TNS -4.2 ps at slow
with ideal clocks). The tree step::

    [INFO FLW-0942] 24 lane reset flops on their lanes' clock nets behind 8 clock buffers
    [INFO FLW-0975] 2 port registers more than 25 ps late moved to an earlier leaf, 4 clock gates moved for theirs
    [INFO FLW-0976] farthest port register at slow: u_key_commit/seq_start[20]$_DFF_P_/CLK, +28.0 ps from the mean
    [INFO FLW-0974] 36 port clock buffers for 1020 port registers, spread from the mean 47.8 to 28.0 ps at slow (41.6 to 20.9 ps at fast)

Its repair ended at -1.1 ps of setup (run 20: -5.6 ps) with 7,560 hold buffers (8,191).

Global route and detailed route
-------------------------------

Global route had no overflow (usage 12.5%). Its repair ended at -18.0 ps of setup with the
20 ps margin included (run 20: -54.2 ps), on the egress gate's enable, and hold at +10.0 ps
with 1,136 buffers (1,845). Detailed routing converged in 37 minutes on 14 threads (41.8 GB):
23,543, 6,136, 5,439, 659, 170, 66, 42, 40, 40, then 3 violations in its last four rounds,
against run 20's 16 rounds in 75 minutes that ended at 144. The east straps taken out at the
grid did what they were for. The 3 markers are M3 wires against supply via stacks in the west
zone (two spacing, one short to VDD).

ECO
---

::

    [INFO FLW-0990] routed, slow corner: setup -45.7 ps (TNS -550.7 ps), hold -2.6 ps (TNS -4.0 ps)
    [INFO FLW-0990] routed, fast corner: setup 236.8 ps (TNS 0.0 ps), hold -5.9 ps (TNS -16.0 ps)
    [INFO RSZ-0034] Found 774 slew violations.
    [INFO RSZ-0038] Inserted 494 buffers in 567 nets.

No EST-0027 warning: the repair timed its new nets on the incremental global route's estimates.
The setup repair ended at +22.9 ps on those estimates, short of its 35 ps margin, on the egress
gate's enable. With the hold margin of 25 ps (commit fd3c491) the hold repair found 11,942
endpoints below it and was still adding buffers after 20 minutes, its worst stuck at +14.1 ps on
a shift path into ``dock[1].u_lane_dock/request_page[9]``. The ECO was stopped and run again from
the same routed database with ``ENGINE_ECO_HOLD_MARGIN=15`` on the command line, the value that
commit 3762ba2 puts back in ``flow/engine/config.mk``; the flow files of the run are therefore
those of 3762ba2.

The ECO again, with the 15 ps hold margin::

    [INFO RSZ-0046] Found 3009 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 166 hold buffers.
    [INFO FLW-0991] repaired, ..., slow corner: setup 13.5 ps (TNS 0.0 ps), hold 18.7 ps (TNS 0.0 ps)
    [INFO FLW-0991] repaired, ..., fast corner: setup 223.6 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    [INFO FLW-0992] 3863 new, resized or moved cells; wires of 49324 nets destroyed, guides kept

The route after it: 25,858, 6,667, 6,143, 802, 184, 49, 41, 38, 38, 7, 7, then 5 violations
in the last four rounds, all M3 wires against supply via stacks in the west zone (three spacing
to VSS at x 51.7 um, two shorts to VDD at x 74.3 and 85.1 um)::

    [INFO FLW-0993] after the ECO, slow corner: setup -2.2 ps (TNS -2.3 ps), hold 12.5 ps (TNS 0.0 ps)
    [INFO FLW-0993] after the ECO, fast corner: setup 225.3 ps (TNS 0.0 ps), hold 9.8 ps (TNS 0.0 ps)

With its new nets estimated, the ECO lost 15.7 ps of setup and 5.2 ps of hold to the new route,
against 19.0 and 18.5 ps on run 20, and left no slew or capacitance miss on its own extraction
(``eco_after_electrical.rpt`` is empty; run 20: 5).

Own checks
----------

From ``scripts/signoff.sh``'s steps, run one by one on the final databases:

* ``make figures``: top 56,135 cells, 8,060.0 um2, utilization 59.9% with the lanes, SLVT 7.2%
  of the top's cells and 8.8% of the whole; both clock roots within 0.2% of the die's sides
  from its middle; ``figures-fails`` fails on the SLVT and root limits, as it must.
* ``make scan-shift``: 17 of 17 top chains and both lane chains pass; ``scan-shift-fails``
  fails on its case, as it must.
* ``make xcheck``, ``xcheck-fails``, ``make latency``: pass.
* ``make engine-bus-plan``: the table in the specification (Bus plan of the routed top); lane 3's
  input bus is the top's worst stage, -2.2 ps.
* ``make flat-timing``: FAIL. Setup -135.8 ps at SS in ``func`` (TNS -600.4 ps, 11 endpoints,
  10 of them on lane 3's input bus, worst ``lane_bus[3].bus_data[33]`` into
  ``u_input.message_data[33]``), the slew at the lane pins of runs/engine_run21_lane_input_slew.rst;
  top to top -0.1 ps. Hold -4.8 ps at FF in both modes (3 endpoints, ``lane_reset[5].stage[2]``
  into ``u_lane_5/lane_rst_n``; run 20: -2.7 ps). ``shift`` at SS passes (setup +2,477.9 ps).
  ``flat-timing-fails`` fails on both its cases, as it must.

Sign-off
--------

``signoff run signoff/mee_engine.toml --record`` on the clone (36 minutes, all cores)::

    SIGNOFF FAIL mee_engine (not signed off): 20 passed; failed: drc, lvs, slack, clocks, electrical, levels; open: routing, ir

* Passed, among others: equiv and rtl (6 of 6 each, with the lane scan inputs held at 0),
  bench (112.09 Gb/s), power (234.4 mW), grid, macros, parasitics, sdc, constrained, goals.
* Real misses: setup -2.2 ps at SS on 2 endpoints (``u_dispatcher/lane_bus[3].bus_data[33]`` to
  ``u_lane_3/in_data[33]``); lvs, one short of VDD to ``net32630`` and ``u_dispatcher/net33213``
  on M3; routing, the router's own 5 markers; ir, VSS 1.147% (8.03 mV) at ``output908`` on the
  east edge, VDD within the limit.
* Failed only on pending rows of run 20 that nothing failed under any more, now removed: drc
  (no judged marker on 456 of 2,280 windows, against 44,701 on run 20), clocks (port skew and
  clock-pin slew pass), electrical (no slew miss), levels, hold, and lvs's gds/wires.
* ``lock`` does not apply in the clone, which has no lock beside it; ``signoff run --only lock``
  in the project's own checkout passes.

Figures (runs/signoff.csv): cell area 8,060.0 um2, wire length 1,232,670 um, setup -2.2 ps,
hold +10.3 ps, 42,026 timed endpoints.

Floorplan check and bus M6 on this run
--------------------------------------

Read on this run's databases after the record above. ``make engine-floorplan-check`` reads the
eight lane placements back from the placed top; on ``3_place.odb`` and ``6_final.odb`` it passes
(56 passes): every lane FIRM, 0 of 291 M5 pins and 0 of 470 M6 shapes off the top's tracks,
channels 8.016 um. ``make engine-bus-plan`` now splits each bus's M6 into M6 over the lanes, on
reserved tracks or not, and M6 outside them: of 78,671 um of bus M6, 1,237 um lies over the lanes
and 828 um on reserved tracks, and the input buses to the far columns carry their M6 in the spine.

Notes carried from the flow scripts
-----------------------------------

Written from this run's top with the drawn shapes (``write_abstract_lef -bloat_factor 0``), the
hand-off's abstract LEF was 147 MB. The hand-off therefore writes its obstructions over every
layer that the top uses, across the whole outline, as OpenROAD-flow-scripts writes its block
abstracts.
