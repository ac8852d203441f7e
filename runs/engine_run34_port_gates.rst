Engine run 34: the repaired top through the tree stage and global route
========================================================================

Trials of the lane-queue RTL (engine run 33) past placement, ahead of release 1.2's build. None
of them has been signed off.

Trial D: tree stage and global route of 13a4619
-----------------------------------------------

``make engine-grt`` of 13a4619 from trial C's placement (engine run 33), with the lane views of
trial A, at 6 threads.

The tree stage's setup repair started at -122.8 ps (1,151 endpoints, TNS -19.5 ns, most of them
queue slots' clock gate enables) and ended at -32.3 ps on ``u_ingress_port/u_beat_gate/u_icg/ENA``.
That gate took its enable from the ``ing_valid`` pin's register path, and its clock arrived 212 ps
before the top registers' mean (755 ps), with 77 ps of gate setup. After hold repair (the delay
cell round left -11.2 ps, FLW-1042, and a round of the platform's buffers ended at +10.0 ps)::

    worst slack max -32.31   tns max -469.28   worst slack min 9.81

The failing paths, by kind: ``ctr_rsp_tag`` to the port's tag register (15), ``ctr_rsp_data`` to
its data register (9), ``ctr_req_ready`` to the awaited flag (5), lane beats to the bus data (5),
the command page to the queue head (2) and to a slot's gate enable (1), ``ing_cmd_page`` to the
command page (1) and ``ing_valid`` to the beat gate (1). The port paths carry two HB4xp67 hold
cells (160 and 136 ps at SS) and the input buffer. Top cells went from 67,094 placed to 74,940
after the stage; lane pins at 451.8 ps, lane registers at 683.1 ps (FLW-1014); 145 port clock
buffers for 1,009 port registers, the spread from the mean 81.8 to 26.1 ps at SS (FLW-0974).

Global route ended with 555 overflow (M2 158, M3 28, M4 110, M5 19, M6 120, M7 120; 341 GCells,
at most 3 over), all at x 75 to 125 um and y 150 to 275 um: the 6 um strip between the west
zone's fence and the first lane column, where every lane bus leaves the zone and turns to the
spine's height (efc6cbc's build had 4,240).

.. image:: engine_run34_13a4619_congestion.png

The tree database of trial D with the route's congestion markers (red).

Fix: commit 8c9f3d2
-------------------

* No clock gate takes its enable from a pin: the ingress port samples the command and the beat
  every cycle and uses them only with their valid registers (no beat gate), the counter-table
  port's response registers are loaded every cycle (no response gate), and the request
  handshake (``ctr_req_ready``) is registered before it marks a lane as awaiting its answer.
  ``make bench``: twelve runs pass.
* The west zone's strip is 20 um (``ENGINE_WEST_STRIP``), the east zone's 6 um.

Release build of 8c9f3d2
------------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` of 8c9f3d2 in a clean clone with an empty
build folder. The lane: ``lane-final`` passed in 3,894 s, and its sign-off read ``SIGNOFF PASS
mee_lane: 28 passed`` (setup +40.4 ps, hold +14.8 ps, 29.057 mW with the bench's activity). The
top's tree stage ended at::

    worst slack max -8.91   worst slack min 9.85

(lane pins at 446.6 ps, lane registers at 724.0 ps against the top registers' 715.8 ps after 14
delay buffers; 206 port clock buffers for 1,013 port registers, spread 77.7 to 22.7 ps at SS).
The first global route, of five rounds, ended with 11 overflow (M2 5, M4 1, M6 1, M7 4): five
GCells on the west zone's east side (x 51 to 63 um, y 162 to 210 um) and four M7 routes over
the bottom-left corner of lane 0 (x 100.9 to 103.7 um, y 245.1 um, capacity 0), from repeaters
in the strip to the channel below the lane. The route keeps overflow (``-allow_congestion``, so
that a congested floorplan is judged from its map), then the repair at global route inserted
1,864 buffers in 1,322 nets (1,858 s), and the incremental route after it stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.

The incremental route reroutes only the nets that the repair touched, so the first route's
overflow stays. ``engine-final`` failed after 4,600 s, and every step after it that reads the
routed top failed with it (``signoff: 11 passed, 10 failed``).

Probe and fix: commit 21d20da
-----------------------------

The first route alone, on the same tree database, with fifty rounds (the router's default)
instead of five: zero overflow after ten rounds::

    Total         16827170       3052545           18.14%             0 /  0 /  0

Commit 21d20da sets fifty rounds. The release build of 21d20da is engine run 35.

Trial E: release 1.1's tree on the repaired RTL
------------------------------------------------

``make engine-grt ENGINE_CLOCK_TREE=shared ENGINE_HOLD_CELLS=`` of 21d20da from the placement of
the trial above (which had built the ``scan_en`` tree), with the lane views of trial A, at 4
threads, to learn whether release 1.1's tree could serve as the fallback. The lane queues' slots
are gated, so 17,514 flops sit behind clock gates at 954.2 ps at SS, and the 2,104 free ones at
654.8 ps had to be delayed to them (12 buffers, 966.2 ps; FLW-0966, FLW-0962). The port
registers came out 114.3 to 100.4 ps from the mean at SS (101.4 to 80.6 ps at FF), more than
twice the 45.45 ps that sign-off allows, and the tree stage ended at::

    worst slack max -117.77   tns max -13765.31   worst slack min 5.56

with the setup repair's last worst endpoint on a queue slot's clock gate enable
(``u_dispatcher/lane_bus[0].queue_slot[14].u_slot_gate/u_icg/ENA``). The trial was stopped in global route. Release 1.1's tree does not serve the repaired RTL,
so the revised tree stays the flow's default.
