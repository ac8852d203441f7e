Engine run 38 and lane run 12: the one-hot write stage, and the top's placement order
=====================================================================================

Engine run 37 left two kinds of setup miss on the stored global routes of 6e4e8ea: the queue
slots' clock gate enables behind the write stage, and port paths that carry hold buffers.
Run 38 tried a mend of the first kind in the RTL and a mend of the way the flow judges both,
and judged them at placement, as the runs before did. It is a set of trials in build folders
of their own, not a release build.

Lane run 12
-----------

``make lane-final`` and ``make lane-abstract`` of the unchanged lane at 8 threads, on this
build machine (15 cores, Xeon at 2.0 GHz): 7,248 s to the final database, of which 5,734 s
was detailed routing (violations 14,892, 2,163 and 1,755 after the first three rounds, none at
the end). Lane run 11 took 3,364 s for the same target. The top's trials below use these views;
6e4e8ea's top placed with them to the figure of engine run 37, which used run 11's.

The mend: one-hot write stage (1fd768d, reverted)
-------------------------------------------------

Commit 1fd768d moved the lane decode ahead of the write stage (``push_lanes``, one-hot) and
kept each lane queue's write pointer one-hot as well, so that a slot's clock gate enable became
one AND of two registers. It passed the bench (twelve runs), the latency run and
``signoff --only design,bench,coverage,mutants`` (112.09 Gb/s; 45 of 50 mutants caught).

Both netlists were placed with the same flow, the same lane views and 4 threads:

=================================== ======================= =======================
Figure                              6e4e8ea                 1fd768d
=================================== ======================= =======================
Top-level region's last round       592, after the west     378, before the west
(port buffers, 1,174 cells)         zone (449)              zone (454)
HPWL when global placement ends     1.39e6 um               1.89e6 um (1.96e6 when
                                                            its top region ended)
repair_design after placement       2,599 slew violations,  6,556 slew violations,
                                    5,081 buffers in 2,492  14,115 buffers in 6,237
                                    nets                    nets
Repair buffers, top level /         4,976 / 3,166 /         8,790 / 5,134 /
dispatcher / counter-table port /   2,862 / 1,695           3,727 / 3,373
egress merger
Placement repair, start             -128.0 ps               -752.3 ps
Placement repair, end (TNS)         -2.72 ps (-23.64 ps)    -201.0 ps (-228.6 ns)
=================================== ======================= =======================

The 6e4e8ea column equals engine run 37's placement exactly, and so does 6e4e8ea placed again
at 14 threads, the release build's count (same region order and HPWL, 5,081 buffers, -2.72 ps,
TNS -23.64 ps). The change of RTL is small and
local, yet the repair buffers doubled in the egress merger, which it does not touch. In the
pictures the 1fd768d top carries a dense band of repair buffers along the spine's centre line
and port buffers outside the west zone to the north and south, where 6e4e8ea's spine cells are
spread evenly:

.. image:: engine_run38_placed_1fd768d.png

.. image:: engine_run38_placed_6e4e8ea.png

So the cause lies in global placement, not in the changed logic: the top-level region, which
holds only the port buffers on a core of 224,018 um2 (0.14% used), stops its rounds once its
own overflow is under the target. With 1fd768d it got there in a rush while the west zone was
still spreading: the HPWL went from 1.16e6 um at round 360 to 1.96e6 um at round 378, where
with 6e4e8ea it rose by under 1% in each of its last rounds. A trial with
``GLOBAL_PLACEMENT_ARGS=-overflow 0.05`` on 1fd768d's netlist gave the same order (top region
at round 379, HPWL 2.11e6 um, 16,708 buffers), so the overflow target is not the lever. The
worst path after the placement repair ran from ``u_ingress_port/beat_lane[0]`` to
``u_dispatcher/lane_bus[0].bus_data[67]`` through two chains of five BUFx4f long-wire buffers
and two BUFx16f trees of 75 to 85 loads each.

1fd768d was reverted (9cb83a5). The slot gates' enables stay as in 6e4e8ea until the port
buffers' placement no longer depends on the order in which the regions finish; any RTL change
at the top can flip that order, so the next RTL mend has to come with that fix.

Flow changes (a863122)
----------------------

* ``flow/engine/post_grt.tcl`` reads every net from its global route after the stage's own
  repairs and runs up to two rounds of slew, setup and guarded hold repair while setup is
  under 30 ps, legalising only new and resized cells. On the lane's global route, with the
  margin raised to 60 ps to force a round: 35.6 to 60.6 ps, 20 cells changed, and the
  incremental route after it clean.
* ``flow/engine/post_drt.tcl`` runs the supply via repair and two cleanup rounds in the first
  detailed route's session.
* ``flow/engine/eco.tcl`` leaves out the repair and the second full detailed route where the
  first route already meets 5 ps of setup and hold on the ECO's extraction with no slew, load
  or lane input miss and no router marker. Its decision block was run on a placed top
  (``FLW-0998``).

None of the three has run in a top build yet.

An ECO that keeps the routed wires
----------------------------------

On lane run 12's routed database, 40 BUFx2 were put into two-pin nets (``insert_buffer``),
legalised alone, and routed with an incremental global route and ``detailed_route`` in a new
session, every other wire kept (4 threads). The router kept the old wires (0 violations at
10% and 20% of its first round, 129 at 30%), but its first round still worked through the whole
block at the pace of a full route, and after 14 minutes it stopped::

    [ERROR DRT-1231] Pin u_output.g_cipher\[1\].stored\[14\]$_DFF_P_/SE does not have access point

on the ``scan_en`` net, which the trial had not touched. So an ECO that keeps the wires saves
the later rounds, not the first one, and it needs a retry that frees such nets. It was not
taken further.

6e4e8ea's top with this flow
----------------------------

From the placement above, ``do-cts`` and ``do-5_1_grt`` of a863122's flow at 14 threads. The
tree stage repeated engine run 37 exactly: 88 port clock buffers for 1,008 port registers,
spread 70.2 to 25.2 ps from the mean at SS, lane registers at 724.0 ps against 717.6 ps,
-3.33 ps (TNS -21.23 ps), hold +8.08 ps, in 996 s. The global route stage then repeated run
37's first route and repairs: zero overflow after 710 s, ``repair_design`` 2,519 buffers in
1,717 nets (2,371 s), and the setup repair from -413.8 ps to +11.7 ps by its own table with
three endpoints under its 20 ps margin. Its hold repair was still in its first round (1,114
endpoints, -24.8 ps after 860 iterations) when the trial was stopped, so the new rounds on
the global routes' own reading (``FLW-1044`` to ``FLW-1047``), which this trial was to judge,
were not reached.

What was not done
-----------------

No detailed route, sign-off or release build. The slot gates' enables, the port paths with
hold buffers and the path into ``axil_clk`` of run 37 are not mended; ``post_grt.tcl``,
``post_drt.tcl`` and the ECO skip have not run in a top build; the top's placement still
depends on the order in which the placer's regions finish, which an RTL change at the top can
flip.
