Engine run 35 and lane run 11: make signoff of commit 21d20da
=============================================================

The release build of release 1.2: ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` of commit
21d20da in a clean clone with an empty build folder, from 19:01 UTC. It ran without a stop or a
restart, and ended after 17,062 s with ``signoff: 11 passed, 10 failed``. The top's detailed
route was killed by the machine's out-of-memory handler, so no routed top exists, and the design
is not signed off.

Lane run 11
-----------

``lane-final`` passed in 3,364 s. The lane's sign-off read ``SIGNOFF PASS mee_lane: 28 passed``
and its release run ``SIGNOFF PASS`` too: setup +40.4 ps, hold +14.8 ps, 29.057 mW (lane run 10:
27.896 mW; the bench's activity now includes the random-lane phase), die 15,729 um2, lines 99.3%,
branches 98.4%, mutants 93.3% (control 90.0%).

The top, stage by stage
-----------------------

=================== ===========================================================================
Stage               Figures (the flow's logs)
=================== ===========================================================================
Floorplan           west zone fence 80.0 x 237.6 um holding 49,051 cells, east zone 24.0 x
                    49.1 um with 4,433, eight docks of 518
Placement           ``scan_en`` tree of 5 levels over 20,198 loads; worst slack -6.72 ps, TNS
                    -102.07 ps at SS on placement parasitics
Tree stage          lane pins at 446.6 ps, lane registers at 724.0 ps against the top
                    registers' 715.8 ps (14 delay buffers); 206 port clock buffers for 1,013 port
                    registers, spread from the mean 77.7 to 22.7 ps at SS (48.6 to 25.9 ps at FF);
                    worst slack -8.91 ps, TNS -149.33 ps, hold +9.85 ps
Global route        first route zero overflow after fifty rounds; the repair inserted 1,922
                    buffers in 1,381 nets and resized 264; the setup repair (20 ps margin) ended
                    at -28.3 ps with 387 endpoints under the margin, the worst a queue slot's
                    clock gate enable; 61 hold cells, then 37 platform buffers (FLW-1042)
Detailed route      25 rounds, 63 markers at the last; killed in post-processing after 1 h 32 min
                    (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:48974168kB``;
                    the machine has 47 GB, and run 30's route peaked at 35.8 GB)
=================== ===========================================================================

.. image:: engine_run35_global_route.png

The top after global route: lanes in grey, the west zone in blue, the docks in orange, the
egress merger in green, repeaters and the tree in black. With the fences taken off ahead of the
tree, dispatcher cells spread far into the spine.

Every step that reads the routed top failed for want of it: ``engine-final``, ``engine-signoff``
(SIGNOFF FAIL; of the checks that need no layout, design, bench, coverage and mutants passed:
112.09 Gb/s, lines 99.5%, branches 98.8%, mutants 90.0% with control 85.0%), ``engine-bus-plan``,
``scan-shift`` (the lane's chains passed), ``flat-timing`` and its failing case, ``figures`` and
its failing case, ``handoff`` and its failing case. ``xcheck`` and its failing case, ``latency``,
``lane-boundary``, the floorplan check and its failing case, ``scan-shift-fails`` and
``handoff-sdc-check-fails`` passed.

What limits setup
-----------------

Read on the tree stage's database with placement parasitics (OpenSTA in the flow's session),
the worst kind of path runs from an ingress command register, through the page hash and the
lane decode, to a queue slot's clock gate enable. For
``u_dispatcher/lane_bus[3].queue_slot[13].u_slot_gate/u_icg/ENA`` (-2.8 ps there):

* the launch register ``u_ingress_port/cmd_page[24]`` takes ``clk`` at 777.5 ps at SS
* the slot's clock gate takes it at 493.6 ps, since the gated subtree behind it adds the rest
  of its flops' latency
* the gate's setup is 68.1 ps, and the hash and decode take 502 ps after the register's 69.5 ps

A second kind, the queue heads (``u_dispatcher/lane_bus[N].queue_head``), is fed by the same
command registers, while the free registers' clusters that clock the heads take ``clk`` about
160 ps earlier (``lane_bus[7].queue_head[40]`` at 618.2 ps against ``cmd_page[24]`` at 777.5 ps,
+1.9 ps of setup, on the tree-stage database of engine run 34's trial of the same flow, whose
tree-stage figures this run repeats). In an OpenSTA reading of that trial's global-route
database, 380 of 595 endpoints under zero were queue heads; that reading's parasitics come from
the stored route guides and read far worse than the flow's own (-246.5 ps against the repair's
-28.3 ps), so its figures stand only as a ranking. Both
kinds come from the lane queues' write side in the same cycle as the command register; neither
was changed in this run.

What was not done
-----------------

No routed top exists for release 1.2, so no sign-off, power, IR, clock census, lane clock pin
check or hand-off figure exists for it. Release 1.1 (commit e1f7238) stays the signed-off
release. The detailed route needs either less memory than this machine holds or a smaller top;
the setup limit above needs a change to the lane queues' write side or to where their clock
gates sit in the tree. Neither was tried.
