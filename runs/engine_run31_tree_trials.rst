Engine run 31: clock tree trials for release 1.2
================================================

Release 1.2 changes only the top's ``clk`` tree and the distribution of ``scan_en``. We rebuilt
release 1.1 (commit f3aac51) as the baseline, and tried the first version of the grouped tree
on its synthesized and floorplanned databases, judged at the tree stage. The baseline reached its
final database and the trial stopped in its tree step when the session was interrupted. Neither
has been signed off.

Baseline at the tree stage
--------------------------

``make lane-final``, ``make lane-abstract`` and ``make engine-final`` of f3aac51 in a clean clone
repeated run 30's flow: its ECO printed run 30's figures (``FLW-0993 after the ECO, slow corner:
setup 5.4 ps``, ``fast corner: ... hold 2.6 ps``). Its tree database was read with placement parasitics in the
flow's mode (``ENGINE_MODE=flow``), a corner a session:

=============================== ==========================================
Figure                          Baseline, tree stage (placement estimate)
=============================== ==========================================
Worst setup (SS) / hold (FF)    +147.1 / +14.2 ps
Cells, of them hold buffers     65,447, 9,582
Gated ``clk`` registers (8,418) 427.4 / 692.4 / 729.8 ps at SS, 264.0 / 425.0 / 450.1 ps at FF
Free registers (857)            641.8 / 670.8 / 733.6 ps at SS, behind ``clkbuf_regs_0_clk``
Lane clock pins (8)             393.7 / 408.7 / 431.1 ps at SS, 246.7 / 264.6 / 287.5 ps at FF
``scan_en``                     57 buffers in series at this stage
=============================== ==========================================

Arrivals are min / mean / max, midway between early and late. The free registers wait behind
the register tree's delay chain for the gated ones, which hang on the lanes' tree, as run 28's
record describes.

Before: the census of the baseline's final database
----------------------------------------------------

``make engine-clock-census`` as extended for release 1.2, on the baseline's ``6_final.odb`` with
the flow's own ``6_final.spef`` for both corners (sign-off's extraction was not made), 115 s.
Arrival of ``clk`` by register group (min / mean / max):

======================== ===== ========================= =========================
Group                    Pins  SS (ps)                   FF (ps)
======================== ===== ========================= =========================
Port registers           1,005 600.7 / 667.1 / 734.0     362.1 / 413.6 / 465.2
Lane-facing registers    6,279 568.3 / 676.4 / 774.2     347.3 / 420.3 / 488.1
Stages between           1,994 364.7 / 662.2 / 740.3     228.2 / 415.6 / 472.3
Gated registers          8,402 568.3 / 675.4 / 774.2     347.3 / 420.2 / 488.1
Lane clock pins          8     336.4 / 378.4 / 433.6     212.3 / 248.7 / 281.5
Lane registers, by lane  8     530.8 / 609.7 / 702.0     331.6 / 390.7 / 446.3
======================== ===== ========================= =========================

Unshared clock path at FF of the worst hold path to each endpoint, and the hold buffers on those
paths:

========================== ===== ============== ============ ============
Crossing                   Paths Mean / max     Hold buffers Buffer delay
========================== ===== ============== ============ ============
Port register, port side   1,081 579.8 / 703.0  3,389        46,094.8 ps
Port register, next stage  1,821 258.7 / 441.5  224          3,544.8 ps
Scan hop                   9,664 37.7 / 718.7   2,836        42,625.4 ps
Between trees              1,291 731.7 / 847.9  2,968        37,265.4 ps
Lane boundary              3,220 443.0 / 705.7  2,467        33,620.4 ps
Other                      3,885 261.6 / 609.3  1,826        23,799.9 ps
========================== ===== ============== ============ ============

The port side counts from the budgets' reference register, which stands in for the port. The
census now takes each hold buffer's worst path as the worst of those it finds, and 479 buffers
that the earlier census filed under other (a path on ``axil_clk`` instead of the worst one, into
``u_key_commit`` on ``clk``) are now between trees: 3,057 between trees and 2,538 other, where
run 30's record gives 2,578 and 3,017. The other causes are unchanged (14,294 in all).

Trial: grouped tree, one register group
---------------------------------------

Commit 046ea36 with ``ENGINE_CLOCK_TREE=grouped ENGINE_CLOCK_GROUPS=single
ENGINE_SCAN_ENABLE_TREE=1`` ran from global placement (8 threads):

* The enable's tree replaced the placement's fan-out buffers on ``scan_en``:
  ``FLW-0982 scan_en tree of 5 levels over 9694 loads``.
* The tree builder saw the intended structure: ``clk`` with the two roots, the lane trunk with
  the eight last drivers (each lane pin's net left alone, ``CTS-0041``), ``clk_regs`` with 904
  sinks (free registers and clock gates), and each gate's net as a tree of its own.
* At the tree stage, before repair: free registers at 491.1 ps at SS, lane pins at 392.1 ps and
  the lanes' registers at 623.4 ps (view latency 231.3 ps). Each gate's own tree puts its
  registers about 140 to 160 ps after the gate (``u_egress_merger/u_egress_gate``: gate at
  468.8 ps, its 256 registers at 628.1 ps).
* Moving the gates up the register tree to meet the free registers failed: 324 moves put the
  gates on long upper wires, the register mean went to 887 ps, and the port registers spread
  from 284 ps before to 214 ps after the mean. The schedule now delays each leaf net's free
  registers by a chain of their own instead, which has not run.
* Groups by hops from a lane do not separate the stages: 3,209 registers face a lane and
  9,185 lie within two hops of one, out of about 9,600. One register group at the lanes'
  register arrival is the default of the grouped tree.

What was not run
----------------

The trial's repair, global route and routing; the census of the baseline on sign-off's
extraction; sign-off of either.

The revised plan's early port group is not built. The flow's port balance takes sign-off's port
skew to count from the mean arrival over the clock's registers, the mean from which the budgets
count. If it does, a port group earlier than the rest by more than 45.45 ps fails the clocks
check. No run has tested this yet, so the early group waits for a trial that reaches sign-off.
