Engine run 1: fences and the first legal placement
==================================================

The top was synthesized hierarchically with ``mee_lane`` as a black box and taken through
floorplan and placement (``make engine-place``). The lane was a placeholder abstract of
106.704 x 160.032 um with the pins of the lane's port list, so every figure here is an estimate
that leaves out the lane's real timing. The die was 520.938 x 360.180 um, with a west zone of
40 um, an east zone of 30 um and a spine of 40 um.

Synthesis
---------

============================ ========= ==================
Unit                         cells     share
============================ ========= ==================
``u_dispatcher``             21,692    59%
``u_egress_merger``          4,327     12%
``u_counter_table_port``     3,106     8%
``u_axil_regs``              1,853     5%
eight ``lane_dock``          4,144     11%
the rest                     1,808     5%
all                          36,930    9,533 flip-flops
============================ ========= ==================

The top is more than twice the 16,000 cells of the plan. The dispatcher alone holds 5,163
flip-flops, most of them in the eight lane bus stations and their beat and response registers.

Legalization
------------

The first attempt used the plan's 90 x 135 um lane and a 30 um west zone, in which the
dispatcher's fence was 49% full before placement. Routability-driven
global placement then inflated its cells until the fence could not hold them, and detailed
placement stopped::

    [INFO GPL-0053] Target density 1.3281 exceeds the maximum allowed 0.9900 in group west_zone.
    [ERROR DPL-0017] cannot place instance u_dispatcher/lane_bus\[5\].rsp_payload\[90\]$_DFF_P_.

With the lane at 106.704 x 160.032 um, the zone at 40 um and routability-driven placement off,
1,265 port buffers and repeaters
still failed. They belong to no group, global placement had left them inside the fences or over
the lanes, and the legalizer keeps ungrouped cells out of every fence::

    Total Placement Failures:       1265
    [ERROR DPL-0036] Detailed placement failed.

Fixes, all in the floorplan and placement scripts:

- The west zone is 40 um wide. Congestion is left to global route.
- Fences lie on whole sites and rows (222 cells straddled an edge before).
- Before detailed placement every ungrouped cell inside a fence joins that fence's group
  (4,219 cells in this run).
- Detailed placement may move a repeater up to the lane's height to reach the spine.

First placed timing
-------------------

The first legal placement had no setup repair yet. At SS with placement parasitics::

    corner slow: setup WNS -2838.6 ps, TNS -416249.7 ps, hold WNS -3.4 ps
    failing   379 worst -2838.6 ps  u_egress_merger -> u_egress_merger
        (u_egress_merger/next_seq[1] -> u_egress_merger/pending[10])
    failing   652 worst  -736.3 ps  u_dispatcher -> u_dispatcher
        (u_dispatcher/sequence_next[0] -> u_dispatcher/sequence_next[58])
    failing    36 worst  -909.7 ps  u_core_reset -> u_egress_merger

The 64-bit sequence counter was mapped to a ripple chain of 57 half adders (1.6 ns), because the
platform's adder map extracts half adders ahead of ABC. The merger's cells were spread over the
full 360 um height of its fence, so ``next_seq`` drove 67 fF of wire into its comparators.

Fixes: synthesis runs without the adder map (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``),
so that Yosys maps adders to Kogge-Stone carry logic, with SLVT allowed. The merger's fence spans
180 um about the spine. Placement ends with a setup repair against placement parasitics. Run 2
shows the result.

Not run: clock tree, routing, hold repair and the shift mode in the flow.
