Engine run 17: repair at global route, the first routed top
===========================================================

Cause
-----

Run 16 routed clean but was 98.3 ps short at the slow corner on its own extraction, against
-31.0 ps after the tree on placement parasitics: the repair after the tree had not seen the
routed length of high-fanout selects (36 and 172 loads) and of the buses to the far column.

Fix
---

Run 17 starts from run 16's tree (the same ``4_cts.odb``) and repairs at global route on the
global routes' parasitics (``SKIP_INCREMENTAL_REPAIR = 0``), in ``flow/engine/pre_grt.tcl``:

* a setup margin of 20 ps for what detailed routing adds (``ENGINE_GRT_SETUP_MARGIN``);
* ``set_max_fanout 24`` for the repair's buffering (``ENGINE_MAX_FANOUT``);
* buffer removal left out, since its slew estimate crashed the resizer on run 16's routed top
  (``rsz::Resizer::stitchTrees``, signal 11);
* the incremental global routes after the repair now run (they had been left out while the
  first route overflowed).

The final stage then takes out the repeater strings that the scan stitch had left without a
driver (``flow/engine/pre_final.tcl``, next section). Detailed routing ran on 10 threads, the
rest on 14.

Global route and repair
-----------------------

The first route has no overflow, as in run 16, and the incremental routes after the repair
wrote no congestion report (none overflowed). ``repair_design`` found 734 slew and 505 fanout
violations and inserted 1,211 buffers in 987 nets (518 s). ``repair_timing`` started from
-286.2 ps, ended setup at -68.6 ps (TNS -2.69 ns over 67 endpoints, margin included), worst
``u_dispatcher/read_page[23]``, and inserted 1,231 hold buffers for +10.0 ps (983 s). The stage
took 28 minutes.

Detailed route
--------------

43 minutes on 10 threads, peak 36.1 GB. Violations by round: 19,164, 3,617, 2,931, 162, 25, 20,
20, 3, 0. Wire length 1,215,238 um (M2 464,358, M3 221,201, M4 333,546, M5 71,451, M6 119,568,
M7 5,112).

.. image:: engine_run17_routed.png

The routed top (cells only; lanes in grey, the west zone in blue, docks in orange, the merger in
green, repeaters and the clock tree in black). 49,917 cells besides fill and taps, 7,444 um2,
4,539 of them hold buffers.

Buffers without a driver
------------------------

The sign-off's structure check on the first GDS of this run found 11 undriven pins, all inputs
of ``place*`` buffers::

    fail undriven: 11 undriven nets and pins not listed under [[allow]] what = "undriven":
        place21908.A, place21939.A, place21942.A, place21983.A, place21987.A and 6 more

Timing-driven global placement had buffered the long nets from the lanes' scan outputs to the
scan-out ports; the stitch after it drives those ports from the chains' ends and left the old
repeater strings floating (they appear in ``3_3_place_gp.odb``, not in ``3_2_place_iop.odb``).
11 strings of 33 buffers in all, some with repair's wire buffers added. The sweep in
``flow/engine/sweep.tcl`` takes out every buffer or inverter whose input has no driver, and
what they alone drive; the stitch now runs it (a clean rebuild never has them), and the final
stage runs it on a routed top, filling their 37 sites with filler cells::

    [INFO FLW-0995] 33 buffers without a driven input taken out: place21908, place21942, ...
    [INFO DPL-0001] Placed 37 filler instances.

Scan shift on the final netlist
-------------------------------

``make scan-shift-engine`` on the final netlists of the top and the lane, after the sweep::

    chain  0  scan_in[0] -> scan_out[0]  clk  2929 flops (712 own, u_lane_0 scan_out[0] 2217)  inverting  PASS (2995 bits)
    chain  1  scan_in[1] -> scan_out[1]  clk  2846 flops (443 own, u_lane_0 scan_out[1] 2403)  non-inverting  PASS (3078 bits)
    ...
    chain 16  scan_in[16] -> scan_out[16]  axil_clk  358 flops  non-inverting  PASS (5566 bits)
    17 of 17 chains pass in 308 s

Not run on run 17: an ECO on the routed database. A detailed route in the same session as the
repair started again from every net (run 16), so a routed ECO costs a full detailed route; it
is the next step for the misses that sign-off lists.

Sign-off
--------

``signoff run signoff/mee_engine.toml -j 13 --record`` on the final database and GDS, in 36.5
minutes (2,188 s)::

    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 1144 macro inputs differ from the synthesised netlist: u_lane_7/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
            fail registers: 206 of 9664 registers' next states differ from the RTL: lane_reset[6].stage, ...
            fail macros: 31 of 1144 macro inputs differ from the RTL: u_lane_7/scan_in[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2807 % (at most 1), 30 mV at u_lane_0 (151.224, 319.504)
            fail drop/VSS: 4.1233 % (at most 1), 28.9 mV at u_lane_7 (482.424, 78.352)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.015445 ns (at least 0), u_dispatcher/head_legal$_DFFE_PP_/QN to
                 u_dispatcher/read_page[23]$_DFFE_PP_/D; 43 of 20385 endpoints miss, by 0.3087 ns in all
            fail hold/func/FF: -0.006471 ns (at least 0), ing_data[33] to u_ingress_port/beat_data[33]$_DFF_P_/D
            fail hold/shift/FF: -0.006471 ns (at least 0), ing_data[33] to u_ingress_port/beat_data[33]$_DFF_P_/D
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.054666 ns (at most 0.04545), u_egress_merger/egr_kind$_SDFFE_PN0P_/CLK
                 at 0.5989, mean 0.6536; 265 of 1019 port registers over
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 241 pins over; worst place17472/Y 0.4269 ns (at most 0.32), ...
            fail slew/func/TT: 7 pins over; worst u_dispatcher/_23743_/B1 0.3301 ns (at most 0.32), ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 456 of the die's 2280 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    figures: ... power_mw=233.85 period_ns=0.909 setup_slack_ns=-0.015445 hold_slack_ns=-0.006471 timed_endpoints=41942 ...
    SIGNOFF FAIL mee_engine (not signed off): 23 passed; failed: equiv, rtl, ir, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record

Passed besides: lock, size, placement, design, structure (with the AXI4-Lite constant and
unread bits listed under ``[[allow]]``), bench, grid, parasitics, crossings (``axil_clk`` and
``clk`` declared related), corners, macros, coverage, gatesim, power, exceptions, constrained,
sdc, lvs, routing, mutants, drc, levels and goals. All 43 failing setup endpoints are in the
dispatcher, none at a lane pin. Every miss stands in ``signoff/pending`` with its figure.

Flat timing
-----------

``make flat-timing`` on the sign-off's final netlists and extractions of both levels (329,277
leaf cells, each lane's SPEF read with ``-path``), one OpenSTA session a corner and mode, 354 s
for all four::

    mode   corner  setup worst   failing  hold worst   failing
    func   slow    -136.2 ps     65       -1.2 ps      2
    shift  slow    +2,487.8 ps   0        -1.2 ps      2
    func   fast    +193.6 ps     0        -15.8 ps     82
    shift  fast    +2,610.7 ps   0        -15.8 ps     82

    setup into the lanes: worst -136.2 ps, u_dispatcher/lane_bus[3].bus_data[22]$_DFF_P_/QN ->
        u_lane_3/u_input.message_data[22]$_DFF_P_/D, failing endpoints 22   (func, slow)
    setup worst endpoints, top to top: 1562, worst -15.4 ps                  (func, slow)
    hold worst endpoints, lane to same lane: 529, worst 2.3 ps               (func, fast)

The worst setup path into lane 3 leaves a BUFx2 repeater (``place17180``) with a 332 ps slew,
and the lane's first cell then takes 473 ps; the top's own timing, which times the lane by its
timing view, saw +20 ps on that bus (the bus plan). The 156 ps between the two is not traced
yet; the view's tables may end below that slew, which was not checked. The same repeaters are among the 241 slew misses. The fast-corner hold misses are paths
from input ports (``ing_data``, ``ing_cmd_page``, ``ctr_rsp_data``): flat timing counts the port
budgets from the mean arrival over every register, the lanes' included, while the level's
sign-off counts them from the top's own registers, so the flat run sees them 9 ps worse. Inside
the lanes the worst hold is +2.3 ps at the fast corner (+4.8 ps for the lane alone).

In the shift mode the first flat run held ``scan_en`` at 1 and found 35,226 of 46,228 register
clock pins with no rising edge (OpenSTA passes none through a clock gate whose test enable is
held at 1), so it timed no path at them. The flat run now leaves ``scan_en`` free in shift,
with no path timed from it (``ENGINE_SCAN_EN=free``, a branch of the shift SDC that sign-off
does not take), and every register clock pin gets its edge.

Notes moved from the flow
-------------------------

With the clock port on the west edge, the egress merger's port registers on the east edge saw
their clock about 38 ps ahead of the mean with placement parasitics and about 50 ps once routed;
the port register balance of run 20 answers this.
