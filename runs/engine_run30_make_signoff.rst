Engine run 30 and lane run 10: make signoff of commit e1f7238
=============================================================

Cause
-----

Engine run 29 left one real miss at sign-off: the lane input ``u_lane_2/in_data[25]`` at
168.3 ps of slew at SS (164.0 ps at TT, 161.9 ps at FF) against the 150 ps that the lane's views
hold. Its net runs 110 um from the BUFx24 ``place17152`` to the lane pin with no repeater. The
ECO's report before its repair already read 158.7 ps there, one of six violators, and the ECO's
``repair_design`` left that net as it was while it mended the other five.

The likely cause, read from the reports and not traced in the resizer: ``repair_design`` finds
the violation on the routed extraction but plans its buffers from its own Steiner estimate of the
wire, which passed the net, and the driver was already the largest buffer, so resizing had
nothing to give either.

Fix
---

Commit e1f7238 adds a step to the routed ECO, right after ``repair_design``
(flow/engine/lane_input_repeaters.tcl). Every lane input whose slew, on the parasitics loaded, is
still above 130 ps gets a repeater of its own (a BUFx4f, the resizer's ``insert_buffer``) halfway
from the net's driver to the pin, and the ECO's legalisation and incremental route take it as any
other new cell. The 20 ps below the limit cover what the ECO's route and sign-off's extraction
added on run 29 (158.7 to 168.3 ps). The commit also takes the electrical row out of
``signoff/pending``, which is then empty.

Probe
-----

The ECO of e1f7238 ran on run 29's kept detailed route up to its incremental global route
(14 threads, not routed further):

================================== ========================== ==========================
Figure                             Run 29's ECO               Probe of e1f7238
================================== ========================== ==========================
Lane inputs over 130 ps after      6 (worst 158.7 ps)         0 (worst 129.6 ps)
the repair, ECO's estimates
Lane input repeaters               none                       6
Setup / hold after the repair (SS) +20.2 / +15.0 ps           +19.0 / +15.0 ps
Changed cells                      3,661                      3,655
================================== ========================== ==========================

The six repeaters went to ``u_lane_1/in_data[104]`` (139.6 ps), ``u_lane_2/in_data[25]``
(158.7 ps), ``u_lane_2/in_data[53]`` (150.0 ps) and ``u_lane_7/in_data[45]``, ``[53]`` and
``[5]`` (147.4, 147.7 and 142.4 ps). The probe did not reach the detailed route, so the routed
figure is this run's.

Build
-----

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of e1f7238 with an empty build folder,
from 02:28 UTC, and ended after 16,191 s (4 h 30 min) with ``failed steps: none`` and
``signoff: 20 passed, 0 failed``. It ran without a stop or a restart.

Lane run 10 wrote the same databases as lane runs 8 and 9 (the routed and final databases have
the checksums of run 9). The top's flow matched run 29 up to its detailed route: the
synthesised, floorplanned, placed and clock-tree databases and the kept detailed route have run
29's checksums, and the detailed route again ended after 25 rounds with 21 markers (66 min,
35.7 GB).

The ECO read the same routed timing as run 29, added the six repeaters of the probe and repaired
as the probe did::

    FLW-0990 routed, slow corner: setup -30.2 ps (TNS -275.5 ps), hold 4.8 ps (TNS 0.0 ps)
    FLW-0984 lane_input_repeater_1 on net17150 for u_lane_2/in_data[25] (158.7 ps)
    FLW-0985 6 lane input repeaters added
    FLW-0991 repaired, ... slow corner: setup 19.0 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    FLW-0997 ECO global route wrote no congestion report
    FLW-0992 3655 new, resized or moved cells; wires of 54945 nets destroyed, guides kept
    FLW-0993 after the ECO, slow corner: setup 5.4 ps (TNS 0.0 ps), hold 12.9 ps (TNS 0.0 ps)
    FLW-0993 after the ECO, fast corner: setup 223.3 ps (TNS 0.0 ps), hold 2.6 ps (TNS 0.0 ps)

It inserted 248 hold buffers (run 29: 250), and its route ended after 25 rounds (48 min) with
two M3 shorts at the outer east pair's stacks, one against VDD (``u_egress_merger/net23314`` at
557.10, 220.84 um) and one against VSS (``u_egress_merger/_1043_`` at 556.42, 220.03 um), where
run 29's ECO route left one. Neither is among sign-off's routing or lvs findings. The ECO's own
slew and capacitance report after its route lists no violator (run 29: ``u_lane_2/in_data[25]``
at 168.3 ps). The route took 10.2 ps of setup and 5.9 ps of fast-corner hold more than run 29's
did from nearly the same repair; both stay positive, and this was not traced further.

Sign-off
--------

``signoff run signoff/mee_engine.toml -j 15 --record`` (signoff 1.6d, 1,742 s), with an empty
``signoff/pending``::

    PASS  electrical   13 of 13 items passed, 334 s
            slew/func/SS: 0 pins over; worst u_lane_3/in_data[8] 0.1431 ns (at most 0.15)
    PASS  slack        42 of 42 items passed, 336 s
            setup/func/SS: 0.005448 ns, u_dispatcher/wait_valid to u_dispatcher/lane_bus[6].bus_data[125]
            hold/func/FF: 0.00287 ns, u_dispatcher/key_credit[6] to u_dispatcher/lane_bus[6].bus_data[68]
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 737 s
            port_skew/func/FF/clk: 0.031062 ns (at most 0.04545), 0 of 1005 port registers over
    PASS  ir           2 of 2 items passed, 919 s
            drop/VDD: 0.72914 % (at most 1); drop/VSS: 0.78029 % (at most 1)
    PASS  routing      6 of 6 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1735 s
    SIGNOFF PASS mee_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's sign-off, beside the top's flow (``-j 4``, 1,641 s): ``SIGNOFF PASS mee_lane: 27
passed``, setup +40.4 ps, hold +14.8 ps, 27.9 mW. The lock check is not applicable in the clone,
which holds no copy of the locked limits; ``signoff run --only lock`` passes at both levels in
the working checkout of the same files.

================================== ============================ ============================
Figure                             Run 29                       Run 30
================================== ============================ ============================
Verdict                            SIGNOFF FAIL, 24 passed      SIGNOFF PASS, 28 passed
Worst lane input slew (SS)         168.3 ps (in_data[25],       143.1 ps (``u_lane_3/in_data[8]``)
                                   lane 2)
Setup (SS) / hold (FF)             +15.6 / +9.4 ps              +5.4 / +2.9 ps
Port skew SS / TT / FF             26.1 / 28.9 / 30.0 ps        28.1 / 30.3 / 31.1 ps
IR drop VSS / VDD                  0.78% / 0.73%                0.78% / 0.73%
Power (TT, workload)               235.0 mW                     235.0 mW
Top cells / cell area              61,149 / 8,879.0 um2         61,152 / 8,879.4 um2
Router markers at sign-off         0                            0
================================== ============================ ============================

Steps
-----

=============================== ============ =============================================
Step                            Time         Verdict
=============================== ============ =============================================
lane-final (8 threads)          2,853 s      pass (lane run 10)
lane-abstract                   83 s         pass
lane sign-off, ``--record``     1,641 s      SIGNOFF PASS mee_lane: 27 passed (``-j 4``, beside the top's flow)
engine-final (14 threads)       10,366 s     pass (detailed route 66 min, ECO 61 min)
engine sign-off, ``--record``   1,742 s      SIGNOFF PASS mee_engine: 28 passed (``-j 15``)
bus plan                        37 s         pass
scan-shift, scan-shift-fails    225 s, 34 s  pass (17 of 17 chains), pass
xcheck, xcheck-fails            68 s, 68 s   pass, pass
flat-timing, flat-timing-fails  315 s, 155 s pass, pass
lane-boundary                   33 s         pass
figures, figures-fails          39 s, 39 s   pass, pass
latency                         29 s         pass
floorplan check and its case    2 s, 1 s     pass, pass
handoff, handoff-fails          95 s, 7 s    pass (66 files), pass
total                           16,191 s     20 passed, 0 failed
=============================== ============ =============================================

Flat timing
-----------

``make flat-timing`` passes in both modes at both corners::

    slow func:  setup worst 5.4 ps, hold worst 16.8 ps, no failing endpoint
    slow shift: setup worst 2,583.3 ps, hold worst 16.8 ps
    fast func:  setup worst 246.4 ps, hold worst 2.9 ps, no failing endpoint
    fast shift: setup worst 2,687.0 ps, hold worst 2.9 ps

Inside the lanes the worst flat setup is +40.4 ps (SS) and the worst hold +9.8 ps (FF). The lane
boundary table (``make lane-boundary``; views, flat and their difference, ``*`` where the views
read more kindly):

======= ======================= ====================== ======================= ======================
Lane    Setup into (SS)         Hold into (FF)         Setup out of (SS)       Hold out of (FF)
======= ======================= ====================== ======================= ======================
0       158.4, 173.3, -14.9     34.0, 41.8, -7.8       284.9, 302.9, -18.0     10.7, 9.6, +1.1 *
1       116.3, 147.9, -31.6     19.8, 13.9, +5.9 *     378.0, 384.3, -6.3      13.7, 17.2, -3.5
2       42.3, 77.1, -34.8       20.6, 12.4, +8.2 *     388.8, 390.8, -2.0      12.1, 18.3, -6.2
3       38.9, 64.8, -25.9       27.9, 25.2, +2.7 *     316.7, 329.2, -12.5     12.0, 12.9, -0.9
4       102.7, 128.8, -26.1     22.9, 20.1, +2.8 *     251.2, 262.9, -11.7     12.2, 14.9, -2.7
5       205.8, 240.5, -34.7     20.9, 13.9, +7.0 *     354.1, 356.7, -2.6      19.4, 23.8, -4.4
6       47.4, 74.8, -27.4       26.4, 23.3, +3.1 *     371.7, 383.8, -12.1     11.4, 12.7, -1.3
7       47.9, 60.3, -12.4       23.0, 24.2, -1.2       315.4, 334.8, -19.4     13.2, 10.5, +2.7 *
======= ======================= ====================== ======================= ======================

As on runs 28 and 29, the views read setup into and out of every lane more harshly than flat
timing. Hold into six lanes reads 2.7 to 8.2 ps more kindly in the views and hold out of lanes 0
and 7 by 1.1 and 2.7 ps, all with positive slack in flat timing (worst +9.6 ps). The hold gap
into the lanes is not traced.

After the build, each level's release run was made on the same build
(``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``, started by hand,
the lane at ``-j 4`` beside the top at ``-j 9``)::

    SIGNOFF PASS mee_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mee_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Clock tree and hold buffers
---------------------------

``make engine-clock-census`` on this build, after ``make signoff`` (549 s):

=========================== ==================== ====================
Figure                      Run 29               Run 30
=========================== ==================== ====================
Hold buffers                14,297 (23.4%)       14,294 (23.4%)
On port paths               3,391                3,391
On scan hops                2,844                2,844
Between trees               2,577                2,578
At the lane boundary        2,464                2,464
Other                       3,021                3,017
clk insertion at SS         367 / 673 / 774 ps   365 / 672 / 774 ps
clk insertion at FF         230 to 488 ps        228 to 488 ps
Clock power at SS           12.9 mW              12.9 mW
Top cells                   61,149               61,152
=========================== ==================== ====================

The tree is the one of run 29 (the same clock-tree database), so its length and the reason it
was not shortened are those of run 28's record. The worst lane bus setup path
(``u_dispatcher/lane_bus[7].bus_data[30]`` into ``u_lane_7/in_data[30]``, +350.7 ps on the
census's own timing) shares the clock path up to ``clkbuf_0_clk`` and pays 30.3 ps of clock OCV.

Figures
-------

``make figures``: SLVT share lane 8.3%, top 6.3%, whole 8.0%; lane utilization 53.5%; top
61,152 cells, 8,879.4 um2, utilization 60.3%; top ``clk`` insertion 364.7 to 774.2 ps at SS
(228.2 to 488.1 ps at FF), the eight lane clock pins at 336.4 to 433.6 ps at SS; both tree roots
within 0.5% of the die's middle. Scan: 17 of 17 chains shift. Latency: ingress 5, egress 3
cycles on every lane. Mutants 27 of 30 and 19 of 20 in control; line coverage 99.5%, branch
98.8%; throughput 112.09 Gb/s.

.. image:: engine_run30_routed.png

The routed top of run 30 (``make engine-image ENGINE_STAGE=6_final``).

Traced after the run
--------------------

The items that the build left untraced were read on its databases afterwards, without a new
build.

* The ECO route's two shorts are the router's view before its own via repair. Up to the end of
  the ECO's route, the outer east pair's stacks at (556.452, 220.050) (VSS) and (557.068,
  220.860) (VDD) each held a ``VIA34_1_2_80_340`` whose M3 bar, 380 nm long, runs across both cuts.
  The signal wires of ``u_egress_merger/_1043_`` (M3 at x = 556.425 um) and
  ``u_egress_merger/net23314`` (M3 at x = 557.109 um) cross those bars, and the router reports
  the two shorts there. The router's repair of supply vias on M3 (``-repair_pdn_vias M3``) then
  replaces each of these vias, and the ``VIA23`` below it, by single-cut vias
  (``VIA34_1_2_80_340_smashed``), which keep both cuts and drop the bar between them. The log
  still reads ``Removed 0 pdn vias on layer M3``, since no cut is removed. The ECO's
  ``5_route.odb`` and the final GDS hold the split vias (58 in the whole top). In the GDS, M3 of
  VSS at the first spot covers only 556.268 to 556.296 um and 556.608 to 556.636 um, clear of the
  signal wire at 556.416 to 556.434 um, and likewise at the second. The two markers are therefore
  not in the layout, which agrees with sign-off's routing and lvs checks.
* The ECO's incremental global route records its overflow as a marker in the database, not in
  the congestion report that ``eco.tcl`` looks for. A rerun of the ECO up to that route (run 29's
  kept detailed route, which run 30's equals, at 8 threads, with the same repair to the last
  buffer) wrote one marker: vertical congestion in one GCell at (560.88, 186.39) to (561.45,
  186.96) um, capacity 27, usage 28, overflow 1, beside the east edge's egress pins. The
  detailed route resolves it.
* The 10.2 ps of setup comes from the paths that the ECO's repair changed, not from a different
  route of the same netlist. Timing the ECO's own extraction (``5_4_eco_after.spef``) in OpenROAD
  gives the same worst setup as sign-off for both runs (+33.9 and +5.4 ps at
  ``u_dispatcher/lane_bus[6].bus_data[125]``). Of 20,431 setup endpoints at SS, 63 lost more
  than 20 ps from run 29 to run 30: 26 of lane 4's and 9 of lane 6's bus registers in the
  dispatcher, 21 egress merger data registers, and the six lane inputs that now carry a
  repeater. The nets compared on those paths carry nearly the same wire capacitance in both runs
  (within 1.7 fF on ten nets). The two final netlists size 26 common cells differently, 16 of
  them at a slower threshold voltage in run 30, for example ``u_egress_merger/_7308_`` (OA21x2,
  SLVT on run 29 and RVT on run 30) on the path from ``u_egress_merger/schedule_valid[3]``, which
  is 59.7 ps slower. The hold repair also put one of its buffers, ``hold40022``, in front of
  ``u_dispatcher/lane_bus[6].bus_data[125]`` (28 ps later at the pin), where run 29's sat
  upstream on the shared fan-out. Both repairs ran with the six repeaters in place, so their
  searches took other steps. The repair times every changed net on global-route estimates, and
  the route then read the changed paths 13.6 ps slower at worst (run 29: 4.6 ps), from +19.0 ps
  on the estimates to +5.4 ps.

* The hold gap at the lane boundary is the derate inside the lanes. This run of flat timing
  (169 s) times the lanes' cells and nets at their nominal delays, as the views hold them, while
  the top keeps its 5%::

      FLAT_CASE_SDC=tests/cases/flat_lanes_without_ocv.sdc \
        make flat-timing FLAT_CORNERS=fast FLAT_MODES=func FLAT_BUILD=<scratch folder>

  Hold into the lanes then reads 49.4, 23.3, 21.9, 34.4, 29.5, 23.4, 32.6 and 33.3 ps (lanes 0
  to 7), 7.6 to 9.5 ps above flat timing with the derate and at least the views' value on every
  lane. Hold out of lanes 0 and 7 reads 18.0 and 19.2 ps. With only the lanes' clock paths at
  nominal delay, hold into lanes 1 and 5 reads 20.4 and 20.5 ps, so most of the gap is the
  derate on the lane's own clock tree, which the views' hold constraints carry at nominal delay
  (specification, Lane boundary, top against flat).

The hand-off was built again on the same build in the clone, with ``runs/signoff.csv`` restored
to the commit (``make engine-bus-plan``, then ``make handoff``, 104 s). Its manifest now names
commit e1f7238 without local changes, and each of the 58 view, netlist, parasitic, constraint and
report files has the sha256 of the first hand-off. Only the hand-off's own logs differ. The bus
plan was written again first, because ``make handoff`` reads it from the flow's run log, which a
later ``make engine-image`` on this build had emptied (the hand-off failed on it, as it should).

After the run, the latency bench gained a check of the lanes' descriptor credits after reset and
became the lane's extra bench in sign-off. On this build, ``signoff run signoff/mee_lane.toml
--only design,bench,mutants,coverage -j 10`` passed (4 of 4 checks; mutants 28 of 30 and 18 of
20, mutant 15 now caught by ``latency_tb``; line coverage 99.3% and branch 98.4% by the engine
bench alone) and ``--only gatesim`` passed (22 of 22 items). The lane's other checks were not
run again.

Not run or not checked
----------------------

* The worst lane input after the route, ``u_lane_3/in_data[8]`` at 143.1 ps, had no repeater: it
  lay below the 130 ps threshold on the ECO's estimates.
