Engine run 29 and lane run 9: make signoff of commit 2708753
============================================================

Cause
-----

Engine run 28 (make signoff of 1abdede) left three misses at the top: setup -2.8 ps at SS on
one path, port skew 52.2 ps at FF and 48.1 ps at TT against 45.45 ps, and one M3 route marker
at the east zone's supply stacks. Commit 2708753 builds the flow of 06894b4 (the ECO's hold
repair keeps 15 ps of setup; the lane's sign-off collected before the top's) with one fix for
each of the other two, each from a report of run 28:

* Port skew. Timing of run 28's routed top at FF (its sign-off parasitics) put the late
  register's leaf ``clkbuf_leaf_75_clk_regs`` at the far end of the star net of its level-3
  branch ``clkbuf_3_0_1_clk_regs``: 16 leaves, 54.2 fF, and at that leaf 271 ps of slew and
  90.2 ps of wire delay. The tree builder had left all four west branches at x = 85 um, 88 to
  125 um from their farthest leaves, while the leaves of that branch lie 8 to 44 um from the
  die's west edge. flow/engine/tree_branches.tcl now moves each leaf to the branch whose leaves'
  centre is over 30 um nearer (three rounds at most, 20 leaves a branch), and puts each level-3
  branch in the row of its leaves' centre, over the M7 pair nearest that centre.
* Route marker. The marker and the ECO route's last 12 sat between the stacks of two M7 pairs
  2.6 um apart at the east edge: the half-pitch pair at 554.2 um and the outer pair at
  556.8 um that run 28 added for the IR drop. flow/engine/pdn.tcl no longer draws the half-pitch
  pairs east of the lanes (east_straps.tcl took out the other one, at 542.8 um); the outer pair
  stays.

Probe
-----

The commit's flow ran to global route on run 28's netlist and lane views (6 threads), beside the
first hour of the build:

=================================== =========================== ===========================
Figure                              Run 28                      Probe of 2708753
=================================== =========================== ===========================
East M7 straps taken out            4 (20,846 shapes)           2 (10,423 shapes)
Farthest leaf of the west branches  99.8 to 124.7 um            39.6 to 100.0 um
Leaves moved to a nearer branch     2                           2, and 8 by the clusters
Port spread at the tree step        17.2 / 32.2 ps              12.6 / 18.4 ps
(SS / FF, placement parasitics)
Port spread on the global route     40.2 / 56.0 ps              33.2 / 22.5 ps
(SS / FF, its parasitics)
Tree step setup / hold              +0.8 / +9.8 ps              +0.6 / +9.8 ps
Tree hold buffers                   10,077                      9,582
Global route setup after repair     +20.4 ps                    +20.5 ps
Global route hold buffers           278                         265
Global route overflow               0                           0
=================================== =========================== ===========================

The spread on the global route's parasitics, measured with the port balance's own arrival
procedures (a script outside the repository), read run 28's late register at 40.2 ps (SS) and
56.0 ps (FF), against 38.9 and 52.2 ps in run 28's sign-off, so it tracks sign-off within 4 ps
there. The two west branches whose leaves lie on both sides of mid-zone still reach leaves 91
and 100 um away; the three port registers over the limit in run 28 all hung on leaf 75 of
the other west branch, ``clkbuf_3_0_1_clk_regs``. The route
marker cannot be judged before detailed routing; the probe did not route.

Build
-----

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of 2708753 with an empty build folder,
from 21:11 UTC. Lane run 9 (2,877 s, 8 threads) wrote the same databases as lane run 8 (every
stage's checksum equal) and signed off beside the top's flow: ``SIGNOFF PASS mee_lane: 27
passed``, setup +40.4 ps, hold +14.8 ps, 27.9 mW (1,774 s, ``-j 4``). The top's flow matched the
probe at every stage up to global route, and its detailed route ended after 25 rounds with 21
markers and 4 supply vias taken out (65 min, 35.6 GB; run 28: 17 markers, 9 vias).

The ECO then stopped at its incremental global route, 8 minutes in::

    FLW-0990 routed, slow corner: setup -30.2 ps (TNS -275.5 ps), hold 4.8 ps (TNS 0.0 ps)
    FLW-0990 routed, fast corner: setup 222.6 ps (TNS 0.0 ps), hold -12.9 ps (TNS -57.1 ps)
    FLW-0991 repaired, ... slow corner: setup 20.2 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    FLW-0991 repaired, ... fast corner: setup 224.2 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    [ERROR GRT-0116] Global routing finished with congestion.

The guarded hold repair kept +20.2 ps of setup on the estimates (run 28: +6.0 ps unguarded).
The incremental route of the 3,661 changed cells found some edge over capacity, and the flow
stops on that by default; run 28's ECO (3,982 cells) had passed it. engine-final failed after
6,929 s and the run was stopped (the top's sign-off had started on a missing database). The
ECO now lets the incremental route end congested and hands its guides to the detailed router,
whose markers and sign-off's routing check judge the result (commit a6b700b; incremental
routing writes no congestion report, so the overflow is not located). The build went on from
the kept detailed route with a6b700b's ECO, and then ran every later step of
``scripts/signoff.sh`` in order, from a copy of that script with its lane steps left out (not
committed) (``engine-final`` with the lane views of this build, the top's
sign-off with ``--record``, the bus plan, the own checks, the hand-off), from 23:59 UTC in
7,474 s: ``failed steps: engine-signoff``, ``signoff: 16 passed, 1 failed``. This is not one
uninterrupted ``make signoff``.

The ECO's route ended after 25 rounds with one marker, a short between VSS and
``u_egress_merger/net36760`` on M3 at (556.49, 218.95 um), at the outer pair's VSS stack beside
the pin A1 of ``u_egress_merger/_5511_`` (a 25-load net of the egress merger's field); no supply
via was taken out. After the ECO, on its extraction::

    FLW-0993 after the ECO, slow corner: setup 15.6 ps (TNS 0.0 ps), hold 11.8 ps (TNS 0.0 ps)
    FLW-0993 after the ECO, fast corner: setup 223.6 ps (TNS 0.0 ps), hold 8.5 ps (TNS 0.0 ps)

(run 28: -2.8 / +14.9 ps). engine-final passed after 4,402 s of the continued build.

Sign-off
--------

``signoff run signoff/mee_engine.toml -j 15 --record`` (signoff 1.6d, 1,903 s), with the pending
rows of a6b700b::

    FAIL  electrical   7 of 13 items passed, 331 s
            fail slew/func/SS: 1 pins over; worst u_lane_2/in_data[25] 0.1683 ns (at most 0.15)
            fail slew/func/TT: 1 pins over; worst u_lane_2/in_data[25] 0.164 ns (at most 0.15)
            fail slew/func/FF: 1 pins over; worst u_lane_2/in_data[25] 0.1619 ns (at most 0.15)
            (and the same three in shift)
    FAIL  slack        42 of 43 items passed, 334 s
            fail pending/setup/func/*: nothing fails under the pending row mee_engine:slack:setup/func/*: remove the row
    PASS  lvs          7 of 7 items passed, 722 s
    FAIL  clocks       16 of 17 items passed, 924 s
            fail pending/port_skew/func/*: nothing fails under the pending row mee_engine:clocks:port_skew/func/*: remove the row
    PASS  ir           2 of 2 items passed, 1128 s
    FAIL  routing      6 of 7 items passed, 1503 s
            fail pending/*: nothing fails under the pending row mee_engine:routing:*: remove the row
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=8878.99 power_mw=234.997 setup_slack_ns=0.015649 hold_slack_ns=0.009395 ...
    SIGNOFF FAIL mee_engine (not signed off): 24 passed; failed: routing, slack, clocks, electrical

The three misses of run 28 are gone: setup passes (+15.6 ps at SS), the port skew passes at every
corner, and sign-off's routing check finds no marker (the ECO route's last short is not among
its violations). slack, clocks and routing failed only on their pending rows of run 28, which are
taken out of ``signoff/pending``. Hold passes (+9.4 ps), and so do ir, lvs, drc, levels, equiv,
rtl, bench, mutants, coverage, gatesim and power (235.0 mW with the lanes).

One new miss: the lane input ``u_lane_2/in_data[25]`` sees 168.3 ps of slew at SS against the
150 ps that the lane's views hold (``max_transition`` on every lane input). Its net, net17150,
runs 110 um from the BUFx24 ``place17152`` (221.6, 241.1 um) to the lane pin (320.8, 244.0 um)
with 31.3 fF of wire and no repeater. The ECO's own reports had it: on the detailed route's
extraction, before its repair, the pin read 158.7 ps (eco_before_electrical.rpt, one of six
violators), and its ``repair_design`` (slew margin 30%) left the net unbuffered, while it mended
the other five; after the ECO's route, 168.3 ps, the only violator (eco_after_electrical.rpt).
Why ``repair_design`` passed over this net was not traced. A scripted repeater on any net whose
lane input stays over its limit after ``repair_design``, ahead of the ECO's route, is the next
step; not written.

The port registers now spread 26.1 ps (SS), 28.9 ps (TT) and 30.0 ps (FF) about the mean, the
worst at ``u_egress_merger/assembly[56]`` (run 28: 38.9, 48.1 and 52.2 ps at
``u_dispatcher/head_seq[62]``). The IR drop is VSS 0.78% (5.46 mV at
``u_egress_merger/egr_data[98]``, 562.9, 188.7 um) and VDD 0.73% (5.12 mV at
``u_egress_merger/egr_data[90]``, 562.9, 178.7 um): VSS as on run 28 and VDD 0.07 points higher
without the half-pitch pair, both within 1.0%.

Clock tree and hold buffers
---------------------------

``make engine-clock-census`` on this build (causes at FF, 609 s):

=========================== ==================== ====================
Figure                      Run 28               Run 29
=========================== ==================== ====================
Hold buffers                14,625 (23.8%)       14,297 (23.4%)
On port paths               3,396                3,391
On scan hops                3,090                2,844
Between trees               2,848                2,577
At the lane boundary        2,450                2,464
Other                       2,841                3,021
clk insertion at SS         368 / 674 / 770 ps   367 / 673 / 774 ps
clk insertion at FF         229 to 503 ps        230 to 488 ps
Clock power at SS           13.0 mW              12.9 mW
Top cells                   61,472               61,149
=========================== ==================== ====================

The tree is as long as before, for the reason given in run 28's record (the register tree's
nine-buffer delay chain meets the gated registers, which the stock builder balances with the
lanes' insertion). Between the trees the census counts 271 fewer hold buffers and on the scan
hops 246 fewer, and 180 more among the others; how much of that the clusters did was not traced
path by path.

Steps
-----

=============================== ============ =============================================
Step                            Time         Verdict
=============================== ============ =============================================
lane-final (8 threads)          2,877 s      pass (lane run 9)
lane-abstract                   91 s         pass
lane sign-off, ``--record``     1,774 s      SIGNOFF PASS mee_lane: 27 passed (``-j 4``, beside the top's flow)
engine-final, first (14 thr.)   6,929 s      FAIL at the ECO's incremental global route
engine-final, continued         4,402 s      pass (ECO of a6b700b from the kept detailed route, fill, GDS)
engine sign-off, ``--record``   1,903 s      SIGNOFF FAIL mee_engine: 24 passed (``-j 15``)
bus plan                        36 s         pass
scan-shift, scan-shift-fails    219 s, 32 s  pass (17 of 17 chains), pass
xcheck, xcheck-fails            69 s, 69 s   pass, pass
flat-timing, flat-timing-fails  326 s, 160 s pass, pass
lane-boundary                   37 s         pass
figures, figures-fails          41 s, 41 s   pass, pass
latency                         29 s         pass
floorplan check and its case    1 s, 1 s     pass, pass
handoff, handoff-fails          102 s, 6 s   pass (66 files), pass
=============================== ============ =============================================

Flat timing
-----------

``make flat-timing`` passes in both modes at both corners:

    slow func:  setup worst 15.6 ps, hold worst 15.7 ps, no failing endpoint
    slow shift: pass, hold worst 15.7 ps
    fast func:  setup worst 245.4 ps, hold worst 9.4 ps, no failing endpoint
    fast shift: pass, hold worst 9.4 ps

The lane boundary table (``make lane-boundary``; views and flat, difference, ``*`` where the
views read more kindly):

======= ======================= ====================== ======================= ======================
Lane    Setup into (SS)         Hold into (FF)         Setup out of (SS)       Hold out of (FF)
======= ======================= ====================== ======================= ======================
0       159.0, 173.9, -14.9     33.5, 41.2, -7.7       287.5, 305.4, -17.9     11.2, 10.3, +0.9 *
1       116.0, 147.3, -31.3     19.8, 14.0, +5.8 *     379.0, 385.5, -6.5      12.8, 16.2, -3.4
2       45.1, 80.0, -34.9       20.6, 12.4, +8.2 *     385.8, 388.0, -2.2      12.1, 18.2, -6.1
3       41.1, 67.6, -26.5       27.9, 25.2, +2.7 *     311.2, 323.8, -12.6     12.5, 13.3, -0.8
4       97.0, 123.1, -26.1      22.8, 20.1, +2.7 *     254.0, 265.6, -11.6     11.7, 14.3, -2.6
5       207.0, 242.3, -35.3     21.5, 14.2, +7.3 *     354.1, 356.2, -2.1      19.8, 24.4, -4.6
6       45.2, 72.2, -27.0       26.4, 23.3, +3.1 *     370.4, 382.4, -12.0     12.1, 13.7, -1.6
7       52.8, 62.0, -9.2        23.0, 24.3, -1.3       306.6, 326.0, -19.4     15.6, 14.0, +1.6 *
======= ======================= ====================== ======================= ======================

As on run 28, the views read setup into and out of every lane more harshly than flat timing;
hold into six lanes reads 2.7 to 8.2 ps more kindly in the views and hold out of lanes 0 and 7
by 0.9 and 1.6 ps, all with positive slack in flat timing (worst +10.3 ps); the hold gap into
the lanes is not traced.

Figures
-------

``make figures``: SLVT share lane 8.3%, top 6.3%, whole 8.0%; lane utilization 53.5%; top
61,149 cells, 8,879.0 um2, utilization 60.3%; top ``clk`` insertion 366.9 to 774.3 ps at SS
(229.8 to 488.2 ps at FF), the eight lane clock pins at 338.0 to 432.8 ps at SS; both tree roots
within 0.5% of the die's middle. Scan: 17 of 17 chains shift. Latency: ingress 5, egress 3
cycles on every lane. Mutants 27 of 30 and 19 of 20 in control; line coverage 99.5%, branch
98.8%; throughput 112.09 Gb/s.

.. image:: engine_run29_routed.png

The routed top of run 29 (``make engine-image ENGINE_STAGE=6_final``).

Not run or not checked
----------------------

* No uninterrupted ``make signoff`` of a6b700b: the ECO's congested incremental route ran only
  in the continued build. Where the incremental route overflowed was not located (it writes no
  congestion report).
* The slew repair of ``u_lane_2/in_data[25]`` is not written; why ``repair_design`` passed over
  the net was not traced.
* The ECO route's last short (VSS against ``u_egress_merger/net36760`` at the outer pair's stack)
  is not among sign-off's routing or lvs findings; its cause (a 25-load net with a pin 0.3 um
  from the stack) was read, not changed.
* doc/integration.rst still gives run 26's figures.

Notes carried from the flow scripts
-----------------------------------

Without the half-pitch pairs east of the lanes, no cell between the outer east pair and the main
grid's pair 8.1 um west of it lies more than 4.1 um from a stack of its rail. The edge cells stay
7.2 um from one, as on run 28.
