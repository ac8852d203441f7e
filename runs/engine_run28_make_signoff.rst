Engine run 28 and lane run 8: make signoff of commit 1abdede
============================================================

Cause
-----

Engine run 26, the release build, left four classes open: setup on one scan input (-245.1 ps),
static IR drop at the east edge (VSS 1.04%, VDD 1.01%), one route marker in the west zone, and
in flat timing hold at FF (-8.8 ps at the ingress port registers, -3.1 ps inside the lanes).
Commit 1abdede adds to the flow of engine run 27 (the chain-head move and the BUFx16f branches,
judged to global route there) one fix for each of the others, each from a report of run 26:

* IR drop. One M7 pair 7.2 um in from the east edge (flow/engine/pdn.tcl): the egress merger's
  edge registers sat 9.7 um of M1 and M2 rail east of the last stack. Each register-tree branch
  goes over the middle of its nearest M7 pair (flow/engine/tree_branches.tcl): two BUFx8
  branches in neighbouring rows on one VSS rail were run 26's second worst point (specification,
  Power grid).
* Flat hold at the ports. The flow repairs the hold of every ``clk`` input 20 ps beyond the
  budget; sign-off keeps the budget (specification, Lane boundary: the port references).
* Flat hold inside the lanes. The lane's hold repair margin goes from 10 to 20 ps.
* Routing. The detailed router gets 25 rounds instead of 15.

``scripts/signoff.sh`` also ran the lane's sign-off beside the top's and named the hand-off run.

Build
-----

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of 1abdede with an empty build folder,
from 13:38 UTC, without interruption, in 18,993 s (5 h 17 min)::

    failed steps: engine-signoff flat-timing
    signoff: 18 passed, 2 failed, 18993 s

=============================== ============ =============================================
Step                            Time         Verdict
=============================== ============ =============================================
lane-final (8 threads)          4,128 s      pass
lane-abstract                   108 s        pass
engine-final (14 threads)       11,204 s     pass (ECO included)
engine sign-off, ``--record``   2,381 s      SIGNOFF FAIL mee_engine: 23 passed (``-j 11``)
lane sign-off, ``--record``     1,615 s      SIGNOFF PASS mee_lane: 27 passed (``-j 4``, beside the top's)
bus plan                        37 s         pass
scan-shift, scan-shift-fails    230 s, 32 s  pass (17 of 17 chains), pass
xcheck, xcheck-fails            68 s, 70 s   pass, pass
flat-timing, flat-timing-fails  319 s, 160 s FAIL (one path, below), pass
lane-boundary                   35 s         pass
figures, figures-fails          39 s, 39 s   pass, pass
latency                         32 s         pass
floorplan check and its case    1 s, 1 s     pass, pass
handoff, handoff-fails          102 s, 7 s   pass (66 files), pass
=============================== ============ =============================================

A probe of the same commit with lane run 7's views (6 threads, to global route, stopped during
the global route's hold repair) had judged the flow first: placement +8.3 ps, tree +1.7 / +9.5
ps, global route without overflow and its setup repair at +20.0 ps. An IR estimate of our own
on its tree database (TT, placement parasitics, every input at 0.1 activity, which is not
sign-off's activity) took the worst VSS point at the east edge from 13.2 to 7.7 mV against the
same estimate on run 26's tree database.

Lane run 8
----------

Lane run 8 is lane run 7 with a hold repair margin of 20 ps. It signs off, ``SIGNOFF PASS
mee_lane: 27 passed``: setup +40.4 ps (run 7: +43.7), hold +14.8 ps (+1.7), cell area 5,106.4
um2 (4,829.3), utilization 53.5% (51.7%), 27.9 mW, die 15,729 um2 against the goal's 15,730 um2.

Engine run 28
-------------

=================================== =========================== ===========================
Step                                Run 26                      Run 28
=================================== =========================== ===========================
Placement setup (slow, ideal)       -232.6 ps                   +1.6 ps
Tree step setup / hold              -306.0 / +9.9 ps            +0.8 / +9.8 ps
Tree hold buffers                   8,378                       10,077
Global route repair                 1,422 buffers in 932 nets   1,439 buffers in 936 nets
Global route setup after repair     -324.9 ps                   +20.4 ps (-357.1 ps before)
Global route hold buffers           1,394                       278
Global route overflow               0                           0
Detailed route, last markers        3 (15 rounds)               17 (25 rounds), 9 supply
                                                                vias taken out
Routed setup / hold (flow's RCX)    -242.2 / -10.9 ps           -19.4 / -11.7 ps
ECO repair (estimates)              -291.0 / +15.0 ps           +6.0 / +15.0 ps (setup
                                                                repair alone +32.9 ps)
ECO changed cells                   4,106 (881 hold buffers)    3,982 (599 repair buffers,
                                                                880 hold buffers)
After the ECO's route               -241.6 / +7.9 ps            -2.8 / +8.6 ps
ECO route, last markers             3, 1 supply via taken out   12 (25 rounds), 4 supply
                                                                vias taken out
=================================== =========================== ===========================

The chain-head move (16 heads, 58 unloaded buffers taken out) removed the scan-input miss: every
scan input passes at every stage. The tree step inserted 1,699 more hold buffers than run 26's;
the ports' 20 ps of extra input hold is the likely share, not counted here.

Sign-off
--------

The recorded run (``signoff run signoff/mee_engine.toml --record``, signoff 1.6d, ``-j 11``)::

    PASS  electrical   13 of 13 items passed, 324 s
    OPEN  slack        41 of 42 items passed, 325 s
            fail setup/func/SS: -0.002782 ns (at least 0), u_dispatcher/lane_bus[7].beat_upper$_SDFFE_PP0P_/QN
                 to u_dispatcher/lane_bus[7].bus_data[43]$_DFF_P_/D; 1 of 20431 endpoints miss
    PASS  lvs          7 of 7 items passed, 643 s
    FAIL  clocks       14 of 16 items passed, 692 s
            fail port_skew/func/TT/clk: 0.048064 ns (at most 0.04545), u_dispatcher/head_seq[62]$_DFFE_PP_/CLK at 0.5584, mean 0.5104; 1 of 1005 port registers over
            fail port_skew/func/FF/clk: 0.05218 ns (at most 0.04545), u_dispatcher/head_seq[62]$_DFFE_PP_/CLK at 0.4708, mean 0.4186; 3 of 1005 port registers over
    FAIL  ir           2 of 3 items passed, 1139 s
            fail pending/drop/*: nothing fails under the pending row mee_engine:ir:drop/*: remove the row
    OPEN  routing      5 of 6 items passed, 1821 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and u_egress_merger/_0818_ at 554.679 180.900 um
    PASS  drc          3 of 3 items passed, 2375 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mee_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... cell_area_um2=8897.9 power_mw=12.01 setup_slack_ns=-0.002782 hold_slack_ns=0.0102 ...
    SIGNOFF FAIL mee_engine (not signed off): 23 passed; failed: ir, clocks, levels; open: routing, slack

Hold passes (+10.2 ps), and so do electrical, equiv, rtl, bench, mutants, coverage, gatesim,
lvs and drc (456 of 2,280 windows).

The levels failure and the power of 12.0 mW are the script's doing, not the design's: a sign-off
run empties its folder when it starts, and the lane's ran beside the top's, so the top found no
judged lane report, counted no lane power (run 26: 234.2 mW with the lanes) and failed levels.
``scripts/signoff.sh`` now collects the lane's sign-off before the top's starts (the lane's runs
beside the top's flow instead). The top's sign-off ran again on the same build once the lane's
had finished (``signoff run signoff/mee_engine.toml -j 11 --record --out
build/signoff/mee_engine_after_lane``, 2,431 s), with the pending rows of 1abdede::

    FAIL  clocks       14 of 16 items passed, 806 s
            fail port_skew/func/TT/clk: 0.048064 ns (at most 0.04545) ...; 1 of 1005 port registers over
            fail port_skew/func/FF/clk: 0.05218 ns (at most 0.04545) ...; 3 of 1005 port registers over
    FAIL  ir           2 of 3 items passed, 1082 s
            fail pending/drop/*: nothing fails under the pending row mee_engine:ir:drop/*: remove the row
    OPEN  routing      5 of 6 items passed, 1860 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and u_egress_merger/_0818_ at 554.679 180.900 um
    PASS  drc          3 of 3 items passed, 2431 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=8897.9 ... power_mw=235.18 period_ns=0.909 setup_slack_ns=-0.002782 hold_slack_ns=0.0102 ...
    SIGNOFF FAIL mee_engine (not signed off): 24 passed; failed: ir, clocks; open: routing, slack

Its figures are the ones in runs/signoff.csv. Levels passes and the power is 235.2 mW with the
lanes. The IR drop is the same in both runs, with the lanes' current (235 mW) and without it
(12 mW): VSS 0.77% (5.39 mV at ``u_egress_merger/egr_data[98]``, 562.9, 188.7 um) and VDD
0.66% (4.65 mV at ``u_egress_merger/egr_data[37]``, 562.9, 218.7 um), both at the east edge and
both within 1.0% (run 26: 1.04% and 1.01%). The worst points are the egress merger's registers,
whose current reaches the grid through the top's rails; the lanes draw theirs through their own
M6 pins. The IR row is taken out of ``signoff/pending``; ir failed only on it. The eight
register-tree branches read at most 2.50 mV (``clkbuf_3_2_1_clk_regs``; run 26: 7.26 mV at two
branches on one rail).

.. image:: engine_run28_east_vss.png

VSS drop of the east zone (x 500 um to the edge, y 140 to 260 um; ``make engine-ir-map`` on the
second run's voltage table), red at 1.2%; run 26's is runs/engine_run26_east_vss.png.

The setup miss is one path from a register-tree flop into a lane-bus register behind its bus
gate. The ECO's setup repair had taken it to +32.9 ps on its estimates; the hold repair that
followed, unguarded, inserted 880 buffers and left +6.0 ps, and the route took 8.8 ps more. The
ECO's hold repair now keeps 15 ps of setup (``ENGINE_ECO_HOLD_SETUP_GUARD``, commit 06894b4).
Judged on this build's kept detailed route (the ECO script up to its repair, from
5_route_drt.odb, 14 threads; the routed timing read -19.4 / -11.7 ps again, as in the flow), the
guarded hold repair inserted 30 buffers where the unguarded one inserted 880, and left on the
estimates::

    FLW-0991 repaired, slow corner: setup 18.1 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    FLW-0991 repaired, fast corner: setup 226.0 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)

against +6.0 / +15.0 ps unguarded. The ECO's route and sign-off have not run on it.

The port skew fails at TT and FF on the dispatcher's ``head_seq`` registers, whose leaf
(``clkbuf_leaf_75_clk_regs``, 15 loads, 13.7 fF) stands 76 um from its level-3 branch
``clkbuf_3_0_1_clk_regs``: 127.4 ps from the branch's output to the leaf's output at FF. All 16
leaves of that branch stand 70 to 99 um from it; the other leaves' delays were not measured. The
flow's port balance runs at the tree step on placement parasitics at SS, where the skew passes;
it did not see the routed wires. Not fixed.

The route marker sits at a via stack of the east zone's pair at 554.2 um, 2.3 um west of the
pair that this commit adds. The ECO's route ended with 12 markers, all M3 at the stacks of those
two pairs in the egress merger's field, and took out 4 supply vias; one remained. The west zone,
where runs 22, 25 and 26 ended with their markers, is clean. Two pairs 2 um apart leave the
egress merger's M3 too few free tracks; one pair instead of two (the outer one alone) is the
next step, not run.

Flat timing
-----------

``make flat-timing`` fails on the same path only::

    slow func:  setup worst -2.8 ps (1 endpoint), hold worst 16.4 ps
    slow shift: pass, hold worst 16.4 ps
    fast func:  setup worst 239.7 ps, hold worst 9.2 ps, no failing endpoint
    fast shift: pass, hold worst 9.2 ps

Run 26's 184 hold misses at FF (ingress port registers at -8.8 ps and four lanes' trailer SRAM
paths at -3.1 to 0 ps) are gone. Every lane boundary passes in flat timing at both corners. The
lane boundary table (``make lane-boundary``; views and flat, difference, ``*`` where the views
read more kindly):

======= ======================= ====================== ======================= ======================
Lane    Setup into (SS)         Hold into (FF)         Setup out of (SS)       Hold out of (FF)
======= ======================= ====================== ======================= ======================
0       127.0, 142.2, -15.2     53.4, 62.0, -8.6       262.0, 279.3, -17.3     10.9, 10.0, +0.9 *
1       121.8, 153.4, -31.6     19.5, 14.4, +5.1 *     386.7, 393.6, -6.9      11.3, 14.4, -3.1
2       36.1, 70.9, -34.8       20.7, 12.7, +8.0 *     380.4, 382.4, -2.0      12.7, 19.3, -6.6
3       38.0, 49.0, -11.0       27.9, 25.2, +2.7 *     231.0, 243.7, -12.7     10.8, 12.5, -1.7
4       73.6, 99.0, -25.4       24.3, 21.3, +3.0 *     264.4, 274.7, -10.3     13.0, 15.6, -2.6
5       183.0, 216.6, -33.6     23.0, 16.3, +6.7 *     360.0, 364.5, -4.5      12.8, 17.3, -4.5
6       37.4, 64.3, -26.9       26.6, 23.4, +3.2 *     382.9, 392.9, -10.0     11.7, 12.8, -1.1
7       43.7, 55.9, -12.2       23.0, 24.3, -1.3       347.1, 366.5, -19.4     15.5, 12.7, +2.8 *
======= ======================= ====================== ======================= ======================

The views read setup into and out of every lane more harshly than flat timing. Hold into six
lanes is read 2.7 to 8.0 ps more kindly, and hold out of lanes 0 and 7 by 0.9 and 2.8 ps, all
with positive slack in flat timing (worst +10.0 ps); the hold gap into the lanes is not traced,
as on run 26.

Clock tree and hold buffers
---------------------------

``make engine-clock-census`` on this build (at FF; the cause and stage of each hold buffer as the
census attributes them, the stage by the stage databases it first appears in):

=========================== ==================== ====================
Figure                      Run 26               Run 28
=========================== ==================== ====================
Hold buffers                13,124 (21.8%)       14,625 (23.8%)
On port paths               2,616                3,396
On scan hops                2,977                3,090
Between trees               2,290                2,848
At the lane boundary        3,061                2,450
Other                       2,180                2,841
clk insertion at SS         379 / 680 / 795 ps   368 / 674 / 770 ps
Clock power at SS           12.8 mW              13.0 mW
Top cells                   60,232               61,472
=========================== ==================== ====================

The port paths took 780 more, most likely the price (not traced path by path) of the 20 ps of
extra input hold that flat timing at FF needed; the lane boundary took 611 fewer. The insertion delay is as long as before: the tree was
not shortened in this run. The register tree runs behind a nine-buffer delay chain
(``register_delay_*``, 162 ps at FF) to meet the registers behind clock gates, which the stock
builder hangs on the tree of the lanes and balances with the lanes' insertion (lane clock pins
at 340 to 427 ps at SS, the lanes' registers at least 119 ps behind their pins at FF by the
lane's view). Shortening it means
putting the gates on the register tree and driving the lanes' pins early by their own latency,
a change of the tree builder's split that no run has tried.

Figures
-------

``make figures``: SLVT share lane 8.3%, top 6.3%, whole 8.0%; lane utilization 53.5%; top
61,472 cells, 8,897.9 um2, utilization 60.3%; top ``clk`` insertion 368.2 to 769.9 ps at SS
(229.0 to 503.0 ps at FF), the eight lane clock pins at 340.0 to 427.0 ps at SS; both tree roots
within 0.5% of the die's middle. Scan: 17 of 17 chains shift. Latency: ingress 5, egress 3 cycles
on every lane.

.. image:: engine_run28_routed.png

The routed top of run 28 (``make engine-image ENGINE_STAGE=6_final``).

Not run or not checked
----------------------

* The fixes after 1abdede (the ECO's hold guard, the sign-off order) have not run in a full
  build; the guard is judged to the ECO's repair only (above). The outer east pair alone, for
  the route markers, is not written.
