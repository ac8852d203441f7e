Engine run 20: new grid, kept lane reset stages and the routed ECO in the chain
===============================================================================

Cause
-----

Run 17's sign-off failed on static IR drop (4.28% and 4.12% against 1%), on the rtl check
(synthesis had merged the eight lanes' reset pipelines), on port skew (54.7 ps against
45.5 ps), on 241 slew misses and on setup and hold by a few ps. Run 20 takes every fix from
synthesis on:

* RTL: a keep attribute on the lane reset pipeline's process (24 flops instead of 3). An
  rtl-only sign-off run on the new netlist (floorplan database) passed all 6 items.
* Grid: M7 pairs on each lane's pin middle at 11.04 um, M8 at 7.2 um, M9 pairs at 22.08 um
  (``flow/engine/pdn.tcl``).
* Tree: ``port_balance.tcl`` after the tree; the lane reset stages off the tree and on their
  lanes' clock nets; ``tree_branches.tcl``.
* Repairs: slew margin 30% (was 20%); the routed ECO (``flow/engine/eco.tcl``) in the chain
  with margins of 35 ps setup, 15 ps hold and 30% slew.

The run took three starts from its placement. The first tree hung two west-zone leaves on a
branch at mid-die through 330 um of long-wire buffers, because the register tree now had to
reach the 24 reset flops along the spine. The core reset synchronizer was then clocked 139 ps
after the mean, and global-route repair stopped at -159.5 ps on the core reset's fan-out
(dock clock-gate enables, merger). The second start took the reset flops off the tree and
still had the detour (+119 ps). The third added ``tree_branches.tcl`` (2 leaves moved, the
synchronizer at +41 ps on placement parasitics):

    [INFO FLW-0944] 2 register tree leaves moved to a nearer branch, 1 long-wire buffers removed
    [INFO FLW-0974] 36 port clock buffers for 1020 port registers, spread from the mean 48.0 to 46.9 ps at slow (41.7 to 41.1 ps at fast)

The remaining spread is one late queue register (``u_dispatcher/queue_entry[1].entry_page[27]``,
+46.9 ps), which the balance cannot move earlier.

Global route and detailed route
-------------------------------

Global route had no overflow (usage 12.6%). Its repair ended with setup -54.2 ps, margin
included, on only the eight first lane reset stages, whose capture clock (the lane's clock
pin) arrives about 220 ps ahead of the registers. ``reset_stages.tcl`` (commit 480b9c8) puts
them on the register tree; in this run the ECO does it. Hold was met at +10.0 ps with 1,845
buffers (8,191 after the tree).

Detailed routing did not converge: 25,372, 7,402, 7,077, 1,472, 947, 730, 591, 565, 502, 451,
252, 214, 205, 162, 158 and 144 violations in its 16 rounds (75 minutes on 13 threads,
23.2 GB). 607 of the 673 markers of the fifth round lay within 2 um of two M7 pairs in the east
zone, the half pair at 542.8/543.5 um and the pair at 559.4/560.0 um, 3 um from the die's edge,
where their via stacks take the M2 to M6 tracks among the egress merger's port registers and
the east pins. ``east_straps.tcl`` takes both pairs out with their via stacks (20,846 shapes,
both nets still connected), after the grid in a clean build and in the ECO here. Our own drop
estimate on run 20's placement without them, outside the repository, reads 0.52% on both rails.

ECO
---

::

    [INFO FLW-0990] routed, slow corner: setup -34.5 ps (TNS -360.0 ps), hold 5.3 ps (TNS 0.0 ps)
    [INFO FLW-0990] routed, fast corner: setup 234.3 ps (TNS 0.0 ps), hold -8.5 ps (TNS -14.9 ps)
    [INFO FLW-0948] 4 east-zone M7 straps taken out with their via stacks (20846 shapes)
    [INFO FLW-0945] 8 of 8 lane reset first stages moved to the register tree
    [INFO RSZ-0034] Found 754 slew violations.
    [INFO RSZ-0038] Inserted 424 buffers in 596 nets.
    [INFO RSZ-0032] Inserted 3239 hold buffers.
    [INFO FLW-0991] repaired, ..., slow corner: setup 10.6 ps (TNS 0.0 ps), hold 17.0 ps (TNS 0.0 ps)
    [INFO FLW-0991] repaired, ..., fast corner: setup 223.1 ps (TNS 0.0 ps), hold 15.0 ps (TNS 0.0 ps)
    [INFO FLW-0992] 4077 new, resized or moved cells; wires of 50242 nets destroyed, guides kept

The setup repair stopped 24 ps short of its 35 ps margin, on the merger's egress clock-gate
enable. The repair also warned that the changed nets had no parasitics estimate
(EST-0027, wire load models instead), which is likely why every ECO so far lost about 27 ps
once routed: the repair saw the new nets as free.

The route after the ECO converged better than the first one (26,633, 7,153, 5,902, 807, 325,
160, 95, 44, 37, 37, 36, 36, 3, 3, 3, 3) but kept 3 M3 markers against supply shapes in the west
zone and the spine (two shorts to VDD, one spacing to VSS)::

    [INFO FLW-0993] after the ECO, slow corner: setup -8.4 ps (TNS -15.8 ps), hold 2.5 ps (TNS 0.0 ps)
    [INFO FLW-0993] after the ECO, fast corner: setup 222.9 ps (TNS 0.0 ps), hold -3.5 ps (TNS -3.8 ps)

.. image:: engine_run20_routed.png

The routed top (cells only, colours as for run 17): 57,268 cells, 8,075.6 um2, utilization
59.9% with the lanes.

Sign-off
--------

``signoff run signoff/mee_engine.toml --record -j 12`` on the final database, 40 minutes::

    FAIL  routing      4 of 22 items passed, 1941 s
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed, 2400 s
    FAIL  levels       0 of 1 items passed, 0 s
        fail mee_lane: build/signoff/mee_lane/report.json says PASS, but changed since: rtl/mee_engine.sv
    SIGNOFF FAIL mee_engine (not signed off): 19 passed; failed: routing, drc, lvs, clocks, levels;
        open: equiv, rtl, ir, slack, electrical

The routing and DRC misses (57,865 router markers, 37,102 of them M2 minimum area; 40,252 V1
enclosure markers in the sampled DRC) come from the ECO writing its database after
``extract_parasitics``, which dropped the router's patches; ``eco.tcl`` now writes it first.
Every miss has its row in ``signoff/pending``; no rerun has checked that the rows match. Our own checks on the same layout: ``make scan-shift-engine``
17 of 17 chains (193 s); ``make figures`` pass (SLVT top 7.0%, whole 8.7%); ``make
engine-bus-plan`` (lane 3 input bus +10.9 ps, lane 7 +96.6 ps); ``make flat-timing`` fails, as
it must on these misses: setup -132.6 ps at SS into lane 3's input bus (13 of 19 endpoints),
hold -2.7 ps at FF from lane 5's last reset stage into the lane (7 minutes).

============================ ================== ==================
                             run 17             run 20
============================ ================== ==================
setup at SS                  -15.4 ps (43)      -8.4 ps (6)
hold at FF                   -6.5 ps (1)        -2.2 ps (1)
pins over the slew limit     241                1
IR drop VDD / VSS            4.28% / 4.12%      0.94% / 1.21%
port skew SS / TT / FF       54.7 / 44.0 / 38.5 56.0 / 45.9 / 45.9
clock-pin slew at TT         56.4 ps            119.4 ps
rtl registers not proved     206                7 (undecided)
router markers (flow)        0                  3
lvs                          pass               1 short, 11 M2 shapes not in the GDS
router markers (sign-off)    0                  57,865 (patches dropped)
============================ ================== ==================

What failed or went unchecked
-----------------------------

* The ECO's repair had no parasitics for the nets it created, so every routed ECO so far lost
  about 27 ps of setup and most of its hold margin once routed again. The next try estimates
  them from the incremental global route.
* The lane reset stages on the lanes' clock nets break the clock-pin slew limit, and the core
  reset synchronizer and one queue register are still late for port skew.
* Taking the east edge pair out for routing cost the VSS drop at the east pins' output
  buffers (1.21%).
* The 11 M2 shapes that the GDS lacks were not traced.
* A clean rebuild from the present commit runs ``reset_stages.tcl`` after the tree and
  ``east_straps.tcl`` after the grid; run 20 ran both only in its ECO, and that path has not
  run whole.

Notes moved from the flow
-------------------------

Figures of this run that the flow's comments carried, besides those above:

* Register tree: with the 24 lane reset flops on it, the tree builder fed the west zone's leaves
  from a branch at mid-spine through 200 um of wire, and the core reset synchronizer was clocked
  139 ps after the mean. Two west-zone leaves, the synchronizer's among them, hung on a branch at
  mid-die through 330 um of wire and were clocked 120 ps after the mean (``tree_branches.tcl``).
* Lane reset stages: the first stage on its lane's clock net, about 220 ps ahead of the
  registers, missed setup by 34 ps at global route. The later stages hung on that net directly
  had 30 to 110 um of wire from a leaf driver sized for the lane's pin alone, and 119 ps of
  clock-pin slew at TT against 60.
* Late port registers: the core reset synchronizer behind an overloaded branch and a dispatcher
  queue register, 46 and 56 ps after the mean once routed.
* East straps: the two pairs taken out were the half pair 9 um inside the east zone and the pair
  3 um from the die's edge; the east zone keeps the pairs at 537.6, 548.7 and 554.2 um.
* ECO: without estimates for its new nets the repair lost 19 ps of setup and 18.5 ps of hold at
  FF (+15.0 ps repaired, -3.5 ps after) to the new route. On this run's routed database,
  estimating every net from the global route and reading the extraction again over it gave back
  the routed slack exactly (-34.5 ps), and ``repair_design`` then inserted 460 buffers in 550 nets
  and left no slew miss on the estimates.
