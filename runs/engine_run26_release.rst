Engine run 26 and lane run 7: the release build of commit 4069b94
===================================================================

Cause
-----

Release 1.0 is built from a clean checkout of one commit with an empty build folder. Commit
4069b94 adds three changes to the flow of engine run 25, each from a report of that run:

* ``engine_id`` goes through a register on ``clk`` at the pin, since its unregistered path into
  the counter-table address sum missed setup by 3.2 ps at SS with the lanes' views. The engine
  bench passed its eleven runs on the change, and a CI run on the same commit passed (mutants,
  coverage, latency, ``test: 12 passed, 0 failed``).
* The lanes' timing views carry the lane's nominal clock-to-output, so the top's early derate
  left hold out of the lanes 8 to 15 ps kinder than flat timing. The view cells take an early
  derate of 0.88 in the top's constraints (specification, Hold out of the lanes).
* The engine's flow mode times the scan inputs' setup, which sign-off times in ``func``.

Build
-----

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` ran in a clean clone of 4069b94 with an empty
build folder, from 06:18 UTC. The sign-off command refuses ``--release`` together with
``--record``::

    === lane-signoff
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    === lane-signoff: FAIL (0 s)

so both sign-off steps failed at once, and the flow went on to build the top. The steps after
the top's sign-off need its extraction, so the run was stopped there (during the bus plan), and
each remaining step ran on its own on the same build, with the recorded sign-off first and the
release sign-off beside it. Commit f05bf08 puts the release run after the recorded one in
``scripts/signoff.sh``.

=============================== ============ =============================================
Step                            Time         Verdict
=============================== ============ =============================================
lane-final (8 threads)          3,862 s      pass
lane-abstract                   118 s        pass
lane sign-off, ``--record``     2,389 s      SIGNOFF PASS mee_lane: 27 passed (``-j 4``)
lane sign-off, ``--release``    2,120 s      SIGNOFF PASS mee_lane: 28 passed (``-j 4``)
engine-final (14 threads)       11,400 s     pass (ECO included)
engine sign-off, ``--record``   5,322 s      SIGNOFF FAIL mee_engine: 23 passed (``-j 8``)
engine sign-off, ``--release``  5,557 s      SIGNOFF FAIL mee_engine: 24 passed (``-j 7``; a first run was killed at 897 s)
scan-shift, scan-shift-fails    385 s, 56 s  pass, pass (17 of 17 chains)
xcheck, xcheck-fails            103 s, 84 s  pass, pass
latency                         46 s         pass
floorplan check and its case    1 s, 3 s     pass, pass
bus plan                        69 s         pass
flat-timing, flat-timing-fails  653 s, 279 s FAIL (below), pass
lane-boundary                   66 s         pass
figures, figures-fails          81 s, 79 s   pass, pass
handoff, handoff-fails          170 s, 12 s  pass (66 files), pass
engine-clock-census             738 s        pass
=============================== ============ =============================================

The lane sign-off ran beside the top's flow, and the top's steps after ``engine-final`` beside
its two sign-off runs, so their times are longer than on an idle machine.

Lane run 7
----------

The lane of 4069b94 is lane run 6 again, figure for figure: setup +43.7 ps, hold +1.7 ps, cell
area 4,829.3 um2, 27.8 mW, die 15,729 um2 against the goal's 15,730 um2. Its release run reads
``SIGNOFF PASS mee_lane: 28 passed`` with the record compared (15 of 15 figures).

Engine run 26
-------------

=================================== =========================== ===========================
Step                                Run 25                      Run 26
=================================== =========================== ===========================
Placement setup (slow, ideal)       +13.3 ps (run 24)           -232.6 ps, one endpoint
Tree step setup / hold              +1.3 / +9.9 ps (run 24)     -306.0 / +9.9 ps
Tree hold buffers                   not recorded                8,378
Global route repair                 1,420 buffers in 947 nets   1,422 buffers in 932 nets,
                                                                59 setup, 1,394 hold buffers
Global route setup after repair     +20.1 ps                    -324.9 ps (760 endpoints
                                                                at -451.4 ps before)
Global route overflow               0                           0
Detailed route, last markers        7                           3
Routed setup / hold (flow's RCX)    -22.8 / -5.3 ps             -242.2 / -10.9 ps
ECO repair (estimates)              +7.0 / +15.0 ps             -291.0 / +15.0 ps, one
                                                                endpoint below 0
ECO changed cells                   3,738                       4,106 (508 buffers, 881
                                                                hold buffers)
After the ECO's route               -2.1 / +5.4 ps              -241.6 / +7.9 ps
ECO route, last markers             1                           3, 1 supply via taken out
=================================== =========================== ===========================

Every setup miss of the flow is one path from a scan input into its chain's first SI pin::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_counter_table_port/ctr_req_data[2]$_DFF_P_
         ...        364.0 1187.7 v input external delay
       ... 11 repeaters ...
                             1877.9   data arrival time
                             -317.5   slack (VIOLATED)

The repeaters run from the port at (0, 151) east to x = 466 um and back to the flop at
(14.9, 209.8). Timing-driven global placement buffered the pre-stitch net from ``scan_in[6]``
to lane 3's scan input, and the stitch took the tail of that string as the chain's head
(``in_net`` at the lane pin). The same cause made run 25's -376.1 ps on ``scan_in[14]``, which
the flow's mode did not time then. Commit bfe4059 moves every chain head to its port buffer
and removes the strings. Applied to run 26's placed database, it moved 16 heads and removed
50 buffers, and every chain traced with the same members, its first flop 14 to 145 um from its
port. It has not run in the flow.

The ECO's three markers are two M3 spacing violations and one M3 short, all to VSS in the west
zone (29.6, 221.6), (84.8, 232.4) and (62.5, 183.9 um).

Sign-off
--------

The recorded run (``signoff run signoff/mee_engine.toml --record``, signoff 1.6d, ``-j 8``)::

    PASS  equiv        6 of 6 items passed, 177 s
    FAIL  electrical   13 of 14 items passed, 992 s
            fail pending/slew/*: nothing fails under the pending row mee_engine:electrical:slew/*: remove the row
    OPEN  slack        39 of 42 items passed, 997 s
            fail setup/func/SS: -0.24512 ns (at least 0), scan_in[6] to u_counter_table_port/ctr_req_data[2]$_DFF_P_/SI; 2 of 20431 endpoints miss, by 0.2454 ns in all
    PASS  lvs          7 of 7 items passed, 1007 s
    FAIL  ir           0 of 2 items passed, 1740 s
            fail drop/VDD: 1.0133 % (at most 1), 7.09 mV at u_egress_merger/_6537_ (563.463, 183.06)
            fail drop/VSS: 1.0387 % (at most 1), 7.27 mV at u_egress_merger/egr_data[250]$_SDFF_PN0_ (562.869, 182.25)
    FAIL  clocks       16 of 18 items passed, 1762 s
            fail pending/port_skew/func/*: nothing fails under the pending row mee_engine:clocks:port_skew/func/*: remove the row
            fail pending/slew/*: nothing fails under the pending row mee_engine:clocks:slew/*: remove the row
    OPEN  routing      5 of 6 items passed, 3174 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net23798 at 84.825 232.447 um
    PASS  mutants      2 of 2 items passed, 3389 s
    PASS  drc          3 of 3 items passed, 5322 s
            note: the deck ran on 456 of the die's 2280 windows; --seed draws others
    figures: ... cell_area_um2=8834.2 ... power_mw=234.25 period_ns=0.909 setup_slack_ns=-0.24512 hold_slack_ns=0.005765 ...
    SIGNOFF FAIL mee_engine (not signed off): 23 passed; failed: ir, clocks, electrical; open: routing, slack

Three of run 25's misses are gone: no lane pin over the 150 ps limit, the port skew and the
clock-pin slew within their limits. Their pending rows are taken out, and the rows for slack,
IR drop and routing carry run 26's figures. The VSS drop moved back to the east edge, now at the
egress merger's own cells rather than its port buffers (1.04%), and VDD came over the limit
there too (1.01%). The register tree's branches are no lighter than on run 25 (up to 64 fF
and 123 ps at SS on a BUFx8, ``make engine-clock-branches`` on this build), so the clocks
passed on this placement without the branch fix.

The first release run ran beside the recorded run, flat timing and the clock census, and the
machine's memory limit killed its main process at 897 s (``Out of memory: Killed process
8928 (python3)``, 16 GB resident). It was run again beside the recorded run's last checks and reads::

    PASS  drc          3 of 3 items passed, 5557 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL mee_engine (not signed off): 24 passed; failed: routing, ir, slack, clocks, electrical

Under the release bars an open item fails, so slack, ir and routing fail as their pending rows
say. Clocks and electrical fail only on the pending rows of run 25 that commit 4069b94 still
carried, with no miss behind them; those rows are taken out since. The figures match the
recorded run's (record, 15 of 15).

Flat timing (``make flat-timing``) fails on the scan input and on hold at FF::

    slow func: setup worst -197.8 ps (2 endpoints, scan_in[6]), hold worst 2.3 ps
    fast func: setup worst -61.1 ps (1 endpoint, scan_in[6]), hold worst -8.8 ps, 184 endpoints
    fast func, hold: 173 endpoints at ingress port registers (ing_data, ing_cmd_page),
                     worst ing_data[57] into u_ingress_port/beat_data[57]; lane to same lane -3.1 ps
    hold out of the lanes: worst 10.8 ps at FF (run 25: -5.2 ps)

The hold misses at the ingress port registers pass in the top's sign-off, which reads the same
port budgets; the difference between the two is not traced. Hold out of the lanes, the miss of
run 25, passes in flat timing by 10.8 ps, and the views now read it more harshly than flat
timing on seven of the eight lanes (specification, Lane boundary).

The clock census (``make engine-clock-census``):

=========================== ==================== ====================
Figure                      Run 22               Run 26
=========================== ==================== ====================
Hold buffers                12,019 (21.4%)       13,124 (21.8%)
On scan hops                2,845                2,977
On port paths               3,132                2,616
Between trees               1,841                2,290
At the lane boundary        1,227                3,061
Other                       2,974                2,180
clk insertion at SS         541 / 632 / 757 ps   379 / 680 / 795 ps
Clock power at SS           12.7 mW              12.8 mW
Top cells                   56,135               60,232
=========================== ==================== ====================

The lane boundary's hold buffers grew by 1,834, the price of the views' early derate on hold out
of the lanes, which put those paths on the repair's list where flat timing had failed them.

Not run or not checked
----------------------

* The make signoff of 4069b94 did not run whole: its two sign-off steps were refused and it was
  stopped after the top's flow. Every later step ran on its own on the same build and commit.
* The chain-head fix (bfe4059) and the register tree's branch drive (40ddadf) are not in this
  build.

Notes carried from the flow scripts
-----------------------------------

* At global route the head of chain 6 ran 0.64 ns of buffered route from ``scan_in[6]`` east to
  x = 466 um and back to its first flop, 15 um from the west edge.
* The ECO's detailed route, stopped at 15 rounds, still fell from 19 to 3 markers in its last
  three rounds. The router gets 25 rounds from engine run 28 on.
* Two BUFx8 register-tree branches in neighbouring rows, 4 um from a strap pair, shared one VSS
  rail and dropped 1.04% there, as much as the worst point at the egress merger's cells. From
  engine run 28 on each branch goes over the middle of the M7 pair nearest its leaves.
