# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Routed engine, run 30](runs/engine_run30_routed.png)

The routed engine of run 30 (563.652 x 397.980 um): lanes in grey, the west zone (ingress,
dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange, the egress merger
in green, repeaters and the clock tree in black.

## Targets and results

The design at this commit is not signed off. Release 1.1 (commit e1f7238) is the last signed-off
build, and every layout figure below is its figure: engine run 30 and lane run 10
(runs/engine_run30_make_signoff.rst), one uninterrupted `make signoff SIGNOFF_RECORD=1` of
e1f7238 from a clean checkout with an empty build folder (16,191 s, `failed steps: none`,
SIGNOFF PASS mee_lane with 27 checks and SIGNOFF PASS mee_engine with 28). Since e1f7238 the
top's RTL has changed (the dispatcher's lane queues and read queue, and the counter-table
port's response filter, both in the specification), and so have the flow's clock tree
defaults (release 1.2 in progress, below). The one `make signoff` of the present RTL and flow
(commit 21d20da, engine run 35 with lane run 11) signed the lane off but lost the top in
detailed routing, which the machine's out-of-memory handler killed. Engine run 36 then routed
that build's top within memory (commit c02f644) and found it 289.7 ps short of setup at SS
once routed, and commit 6e4e8ea changed the dispatcher's lane queue writes for it (engine run
37, through global route only). No sign-off, final layout or power figure exists for the top of
the present RTL yet. Engine run 38 tried a one-hot write stage and reverted it, because its
netlist placed at -201.0 ps where 6e4e8ea's places at -2.72 ps, for a cause in global placement
(runs/engine_run38_placement_order.rst). Rows that come from the present commit's bench say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s, the lower of 112.09 with the lanes in turn and 112.10 with a fixed random lane order of 320 pages | bench `+test=workload` at commit ae0e1b5 (`make bench`; `signoff run --only bench` in CI). Engine run 30's bench, without the random-lane phase: 112.09 |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency`, engine run 30 |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency`, engine run 30 |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (setup +40.4 ps, hold +14.8 ps, power 27.9 mW, die 15,729 um2 against 15,730) | `signoff run signoff/mee_lane.toml --record`, lane run 10 (the same databases as lane runs 8 and 9) |
| Engine sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_engine: 28 passed (power 235.0 mW), nothing pending | `signoff run signoff/mee_engine.toml --record`, engine run 30 (run 29: SIGNOFF FAIL, 24 passed) |
| Engine setup / hold at sign-off | at least 0 | setup +5.4 ps at SS, hold +2.9 ps at FF; every scan input and lane bus passes | engine run 30 (run 29: +15.6 / +9.4 ps) |
| Lane input slew at the top | at most 150 ps (the lane's views) | 143.1 ps at SS, worst `u_lane_3/in_data[8]`; no pin over | engine run 30 (run 29: 168.3 ps on `u_lane_2/in_data[25]`) |
| Flat timing, both levels, both modes | at least 0 | passes at SS and FF in func and shift: setup +5.4 ps at SS and +246.4 ps at FF, hold +16.8 ps at SS and +2.9 ps at FF; inside the lanes setup +40.4 ps, hold +9.8 ps; every lane boundary passes | `make flat-timing`, engine run 30 |
| Lane boundary, views against flat | views not kinder than flat | setup into and out of every lane read more harshly by the views; hold into six lanes 2.7 to 8.2 ps and hold out of two lanes 1.1 and 2.7 ps kinder in the views, all positive in flat timing (worst +9.6 ps). The gap is the 5% derate inside the lanes, which the views hold at nominal delay: flat timing with the lanes at nominal delay reads every lane at least as well as the views (specification, record) | `make lane-boundary`, engine run 30 |
| Engine IR drop, static | at most 1% | VSS 0.78% (5.46 mV), VDD 0.73% (5.10 mV), both at egress merger registers on the east edge | engine run 30 (run 26: 1.04%, 1.01%) |
| Engine routing and LVS | no marker, no short | sign-off's routing check finds no marker and lvs no short. The ECO's router reported 2 shorts against two supply via stacks before its own supply-via repair split those vias, so the layout holds neither (record) | engine run 30 |
| Engine clock port skew | at most 45.45 ps | 28.1 ps at SS, 30.3 ps at TT, 31.1 ps at FF (1,005 port registers) | engine run 30 (run 28: 52.2 ps at FF) |
| Top hold buffers | not specified | 14,294 (23.4% of 61,152 cells): 3,391 on port paths, 2,844 on scan hops, 2,578 between trees, 2,464 at the lane boundary, 3,017 other; clk insertion 365 / 672 / 774 ps at SS (min / mean / max); clock power 12.9 mW at SS | `make engine-clock-census`, engine run 30 (run 28: 14,625; 368 / 674 / 770 ps; 13.0 mW) |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50: 27 of 30, 19 of 20 in control (the four survivors of run 25) | `signoff run`, engine run 30 |
| Line and branch coverage | 90% each | 99.5% and 98.8%, all bench runs together | `signoff run`, engine run 30, and CI |
| Control outputs after reset | never unknown | known from 20 cycles into reset, 13 outputs | `make xcheck`, engine run 30 |
| Lane utilization, routed | 52% | 53.5% (cells, taps and macros over the core) | `make figures`, lane run 10 |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um (1.501) | lane run 10 |
| Scan chains, routed | every chain shifts | 17 of 17 chains | `make scan-shift`, engine run 30 |
| Engine global route | no overflow | 0; the ECO's incremental route leaves one GCell over by one track at the east edge, which detailed routing resolves (record) | engine run 30 |
| SLVT share of cells | at most 35% | lane 8.3%, top 6.3%, whole 8.0% | `make figures`, engine run 30 |
| Engine die | about 444 x 310 um planned | 563.652 x 397.980 um, utilization 60.3% with the lanes | engine run 30 |
| Top cells | about 16,000 planned | 61,152 routed, 8,879.4 um2 | engine run 30 |
The RTL is frozen at commit 4069b94 (the lane files at 0d449b4). Three RTL changes were made
after the first freeze, each with its reason from a report: the dispatcher's queue head became
a register of its own (engine runs 10 and 11, commits d2a4eb7 and 97584f3), a keep attribute
holds the eight lanes' reset pipelines apart in synthesis (engine run 17's rtl check, commit
389bd13), and `engine_id` goes through a register at the pin (engine run 25: -3.2 ps into the
counter-table address, commit 4069b94). The bench, the mutants, coverage and the latency run
were rerun after each.

The figures come from the runs recorded in runs/ (runs/runs.csv, runs/signoff.csv). The SRAM
views are typical only, so every figure through an SRAM is an estimate.

## Using the repository

The project needs these tools, all on the machine image: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Python 3.11 with `pytest` and `cryptography`, Icarus Verilog, and `rumur` (Debian)
for `make model`. `.ci/run` installs the Python packages when they are missing.

The test command is `make test`. It runs the reference model's tests, the core unit benches,
the latency run, the lane flow through placement with its placement gate, the floorplan
check and its failing case, `signoff run --early` on both levels, the four-state reset check
and its failing case, and `signoff run signoff/mee_engine.toml --only
lock,design,bench,mutants,coverage`. It ends with a line `test: N passed, N failed`. The own
checks that need routed netlists (scan shift, flat timing, figures) run in `make signoff`, not
in CI. `signoff` itself is the sign-off: only SIGNOFF PASS signs a level off, and the own checks
only add what it does not judge.

| Target | What it does |
|---|---|
| `make test` | the checks above, as CI runs them |
| `make bench` | the twelve engine bench runs in Verilator, without `signoff` |
| `make latency` | worst ingress and egress latency of every lane |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `lane-final`, `lane-abstract` | the lane flow to GDS and its abstract and timing views |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the top flow with the lane's views, to GDS; `engine-eco` repairs the routed top on its own extraction and routes it again on the kept global routes, before the final stage |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, the bus plan, the checks below and the hand-off; it fails unless both levels read SIGNOFF PASS and every check passes. `SIGNOFF_RECORD=1` writes runs/signoff.csv, and `SIGNOFF_RELEASE=1` adds a release run after each recorded one. On engine run 30 it took 4 h 30 min: lane 49 min, top 2 h 53 min with its ECO (the lane's sign-off beside it), the top's sign-off 29 min and the own checks and hand-off 18 min |
| `make scan-shift`, `scan-shift-fails` | shifts a pattern through every chain of the routed netlists |
| `make xcheck`, `xcheck-fails` | four-state reset check in Icarus on the synthesized netlists |
| `make flat-timing`, `flat-timing-fails` | flat timing of the top with its eight lanes in OpenSTA, both modes, slow and fast |
| `make figures`, `figures-fails` | SLVT share, lane utilization and aspect, clock insertion and skew, the top's clock roots against the die's middle |
| `make engine-bus-plan` | repeaters, routed length by layer and worst slack of each lane bus; with `FLAT=1` also each bus's worst slack in flat timing |
| `make lane-clock-pins`, `lane-clock-pins-fails` | each lane clock pin's edge and arrival, and the latency from it to the lane's registers, in flat timing at SS and FF against the lane's views (after `make flat-timing`; not part of `make signoff`) |
| `make lane-boundary` | each lane's worst boundary setup and hold with the lanes' timing views, as the top's sign-off reads them, beside flat timing (after `make flat-timing`) |
| `make engine-floorplan-check`, `engine-floorplan-check-fails` | reads the eight lane placements back from the placed top: orientation, M5 pins and M6 shapes on the top's tracks, slots and channels |
| `make engine-ir-map` | drop maps of the east zone (PNG, `scripts/ir_map.py`) from the voltage tables of the top's last sign-off run, with its worst pins |
| `make engine-clock-census`, `engine-clock-census-fails` | the top's hold buffers by cause and zone, tree insertion, `clk` arrival by register group, the unshared clock path of each kind of crossing with the hold buffers on those paths (FF), and the clock OCV of the lane bus stages, at SS and FF; `ENGINE_CENSUS_STAGE=4_cts ENGINE_CENSUS_SPEF=` reads the tree database with estimated wires instead (`5_1_grt` with its global routes) |
| `make handoff`, `handoff-fails` | the hand-off folder (build/handoff): both levels' GDS, LEF abstracts, Liberty views at slow, typical and fast, netlists, SPEFs, mode SDCs, the same modes written without the sign-off helper, lane port budgets, bus plan and flat timing reports, each read back in OpenROAD, with a sha256 manifest (about 2.5 minutes before the standalone SDCs, which take about 5 minutes more when run alone) |
| `make handoff-sdc`, `handoff-sdc-check-fails` | the standalone mode SDCs of both levels and their read-back against a session with the helper, alone, on the flow's extraction (build/handoff_sdc); the read-back must refuse an SDC that sources the helper and one with a budget moved by 0.1 ps |

## Documents

- doc/specification.rst: the design, its floorplan and clocking, units, reset and key rules
  and the derived sizes and margins
- doc/interface.rst: every port, register and lane bus message
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: the testbench and its runs
- doc/models.rst: the Murphi models and the reference model
- doc/integration.rst: what the chip needs to place, power, clock, reset, time and test the
  engine as a hard macro
- runs/: the run table and a record of each deciding run

## Status

Closed:

- RTL of every unit at full size, the testbench (twelve runs, built with assertions), the
  latency run, the reference model and both Murphi models, all passing on the present RTL
  (doc/verification.rst, Results). Coverage runs in CI.
- The lane, signed off at the budgets of the routed top (lane runs 8 and 9, SIGNOFF PASS with 27
  checks; lane run 7 also with 28 under the release bars): the input bus with 70% of the period
  outside and an earliest arrival of 40 ps, views at the 150 ps input edge that the top
  guarantees, derived in the specification (Lane views), with that limit on every input pin.
- Release 1.1 signed off: one uninterrupted `make signoff` of commit e1f7238 (engine run 30 with
  lane run 10) rebuilt both levels from their sources to GDS with the ECO, read SIGNOFF PASS at
  both levels with nothing pending, and passed every own check and the hand-off, in 4 h 30 min.
- The engine routed to GDS nine times (runs 17, 20, 22, 25, 26, 28, 29, 30), with 17 scan chains
  as the specification gives them and its sign-off run whole in both modes. Logic equivalence at
  the top passes (`equiv`, `rtl`).
- Setup at sign-off: +5.4 ps at SS on run 30 (run 29: +15.6 ps; run 28: -2.8 ps after the ECO's
  unguarded hold repair). Hold +2.9 ps at FF.
- Lane input slew: 143.1 ps at worst on run 30 against 150 ps (run 29: 168.3 ps), with the ECO's
  repeater for every lane input that its repair leaves above 130 ps.
- Flat timing passes at SS and FF in both modes on runs 29 and 30 (run 28: -2.8 ps at SS on one
  path; run 26: 184 hold misses at FF).
- The scan inputs' setup (-245.1 ps on run 26): the stitch moves each chain head to its port
  buffer; every scan input passes on runs 28 and 29.
- The lane boundary: every lane bus passes at sign-off and in flat timing (table in the record).
- Port skew: 31.1 ps at FF on run 30 (run 28: 52.2 ps), with the register tree's leaves
  reclustered to their nearest branch and each branch at its leaves' centre.
- Routing: sign-off finds no marker on runs 29 and 30, with one M7 pair at the east edge instead of two
  2.6 um apart; the west zone's markers of runs 22, 25 and 26 are gone since run 28.
- Static IR drop at the top: VSS 0.78% and VDD 0.73% on runs 29 and 30 (run 26: 1.04% and 1.01%), with
  one M7 pair 7.2 um in from the east edge and the register tree's branches over their pairs.
- `engine_id` is registered at the pin (its path missed by 3.2 ps on run 25).
- The top's clock tree is rooted at mid-spine (R20); `make figures` checks it.
- The lanes' placements are read back from the placed top (R10, `make engine-floorplan-check`,
  passing on runs 28 to 30, and failing on a lane moved by a fraction of a track).
- The hand-off (`make handoff`) builds and reads back every view (66 files with a manifest that
  names the run), and the integration notes (doc/integration.rst) cover placement, power,
  clocks, resets, budgets and scan, with engine run 30's figures.

Release 1.2, in progress: two repairs of the top's RTL, and power and area recovery at the
top's clock tree and scan enable, laid out together once.

- RTL repairs, in the bench (twelve runs pass): each lane has a 16-entry command queue in the
  dispatcher, and read requests leave in command order from a read queue of their own, so a
  lane that is slow to take descriptors no longer stops the commands of the other lanes
  (`ing_cmd_ready` also falls while 16 records of the command's lane wait for it, interface
  specification, Ingress); the counter-table port passes on only the response that a lane
  awaits, so a stale response can no longer overwrite the real one while it waits for the
  lane's bus. The dispatch run and the random-lane phase of the workload run cover them. The
  lane's RTL is unchanged.
- No clock gate takes its enable from a pin (commit 8c9f3d2): the ingress port samples the
  command and the beat every cycle, the counter-table port's response registers are loaded every
  cycle, and the request handshake is registered before it marks a lane as awaiting its answer
  (specification, Units). Trial D of engine run 34 had missed setup by 32.3 ps after the tree
  stage on such a gate's enable behind `ing_valid`. The west zone's fence now stops 20 um short
  of the first lane column, where trial D's global route overflowed by 555.
- The release build of 8c9f3d2 stopped in global route: its first route ended with 11 overflow
  after five rounds, and the incremental route after the repair, which reroutes only the nets
  that the repair touched, refused it (GRT-0116). With fifty rounds the same route ends at zero
  (commit 21d20da). Trial E put release 1.1's tree on the repaired RTL: -117.8 ps after the tree
  stage and port registers up to 114.3 ps from the mean at SS, so release 1.1's tree cannot be
  the fallback for this RTL (runs/engine_run34_port_gates.rst).
- Layout trials of the repaired RTL (runs/engine_run33_lane_queues.rst), placement only: the
  first missed setup by 212.9 ps at SS on the response filter's compare behind the pins; after
  the filter moved behind the port register, 79,307 top cells and 13,515 um2 placed (run 30
  routed: 61,152 and 8,879.4 um2) at -7.8 ps (TNS -174.8 ps), all on the lane queues' head
  registers; commit 13a4619 shortened those paths and placed at -7.3 ps (TNS -18.5 ps), 67,070
  cells and 12,693 um2, its last violators again on the heads. No trial of the repaired RTL has reached the tree stage's
  figures, global route or sign-off, and the lane queues' 9,200 flops make the top's area,
  power and hold figures of release 1.1 and of trial 8 below no guide to release 1.2's.

- Done: the testbench is locked for the job and `signoff run --only lock` passes at both levels;
  the design review has the clock revision's cases C1 to C4 (planned, not run yet); the
  specification's clock tree section gives the revised tree beside the released one; the run
  histories left in code comments are in the run records; the hand-off carries mode SDCs that
  read without the sign-off helper (`make handoff-sdc`, `handoff-sdc-check-fails`; the read-back
  matched the helper's sessions on a rebuild of release 1.1 with the flow's extraction, not yet
  inside a full `make handoff`).
- The revised tree (`ENGINE_CLOCK_TREE=merged`): the free registers behind one buffer a 50 um
  square, so that the tree builder builds one tree for the lanes, the clock gates and those
  buffers, balanced by each sink's insertion delay; a fixed last driver at each lane pin; each
  lane delayed to the top registers' mean. The `scan_en` tree (`ENGINE_SCAN_ENABLE_TREE=1`) and
  hold repair with the kit's delay cell HB4xp67 (`ENGINE_HOLD_CELLS`, with a second round of
  the platform's buffers) go with it. Trials are in runs/engine_run32_tree_trials.rst: at the
  tree stage, before repair, 73.9 ns of hold to repair against release 1.1's 109.7 ns; at
  global route 4,239 hold cells against 11,444 (BUFx2 only: 9,077); `scan_en` 11 buffers in
  series and 458.6 ps at SS on global-route estimates (run 30: 111 and 8.2 ns). The grouped
  tree (`ENGINE_CLOCK_TREE=grouped`, a lane trunk of its own) gave more hold than release 1.1's
  tree in three trials and is not the revision's tree.
- Trial 8 of engine run 32 (commit 873ee93's flow, on an experiment build that reused the
  baseline's lane and synthesis) routed clean and passed 27 of sign-off's checks at the top,
  timing (setup +9.6 ps, hold +9.9 ps), clocks, DRC and LVS among them; `levels` and `record`
  failed because that build ran no lane sign-off (the lanes then count 0 W) and its cell area
  moved from the recorded 8,879.4 to 8,449.1 um2. Its census: 6,636 hold cells against run
  30's 14,294 (port 1,616, scan hops 2,371, between trees 521, lane boundary 457, other 1,671),
  53,514 top cells, clock power 12.8 mW at SS, `clk` insertion 425 / 709 / 848 ps at SS.
  These are trial figures, not the release's.
- Since this commit the flow's defaults build the revised tree (`ENGINE_CLOCK_TREE=merged`,
  `ENGINE_SCAN_ENABLE_TREE=1`, `ENGINE_HOLD_CELLS=HB4xp67_ASAP7_75t_R`); `ENGINE_CLOCK_TREE=shared
  ENGINE_SCAN_ENABLE_TREE=0 ENGINE_HOLD_CELLS=` rebuilds release 1.1's tree.
- The early port group (review C2) is not built: the budgets count from the mean arrival of the
  top's registers, and sign-off holds the port registers within 45.45 ps of it.
- The clock census gives `clk` arrival by register group and the unshared clock path of each
  crossing kind with its hold buffers; its "before" table, on a rebuild of release 1.1 that
  repeats run 30, is in runs/engine_run31_tree_trials.rst (flow extraction, not sign-off's).
- The release build of 21d20da (runs/engine_run35_make_signoff.rst): `make signoff
  SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1` from a clean checkout, 17,062 s, `signoff: 11 passed, 10
  failed`. Lane run 11 read SIGNOFF PASS mee_lane with 28 checks and passed its release run
  (setup +40.4 ps, hold +14.8 ps, 29.057 mW). The top: zero overflow at its first global route,
  -8.9 ps after the tree stage and -28.3 ps after the repair at global route (387 endpoints under
  its 20 ps margin), then 25 rounds of detailed routing ending at 63 markers, after which the
  router was killed in post-processing at 49.0 GB resident on this 47 GB machine. Every step
  that reads the routed top failed for want of it; the engine's bench (112.09 Gb/s, the lower
  of the balanced and random-lane phases), coverage (99.5% lines, 98.8% branches) and mutants
  (90.0%, control 85.0%) passed. The paths that limit setup run from the ingress command
  registers through the page hash to the lane queues' slot clock gates and heads, which take
  the clock 160 to 284 ps before those registers (record).
- The detailed route within memory (commit c02f644, runs/engine_run36_route_memory.rst): the
  router's own supply via repair (`-repair_pdn_vias`) checks the whole die again in
  post-processing, which took run 35's router from 27 GB past the machine's 47 GB (reproduced
  on run 35's global route with no routing rounds: 27.8 to 45.5 GB, killed after 24 minutes).
  The first route now runs without it, and after the ECO's route and each cleanup round
  `flow/engine/pdn_via_repair.tcl` takes out the supply vias under the router's M3 markers
  against a supply net, from the router's report. Run 36 routed run 35's global route in 25
  rounds (63 markers, 5,771 s) at a peak of 36.1 GB.
- Routed timing of 21d20da (engine run 36): setup -289.7 ps at SS (TNS -63.0 ns), hold -12.2 ps
  at FF, on the ECO's extraction. The -28.3 ps of run 35 was the repair's table before its hold
  rounds. 247 of the 300 worst endpoints are lane queue heads and 34 queue slots' clock gate
  enables, behind the page hash and the lane decode in one cycle; the worst is a port path whose
  HB4xp67 hold cell drives 29 fF. The ECO's repair ended at -80.7 ps (TNS -18.2 ns), so 21d20da
  cannot sign off. The ECO's full detailed route peaked at 40.8 GB and was stopped after 18 of
  its 25 rounds (153 markers), so `pdn_via_repair.tcl` has run only on the stored report of run
  35, not yet inside the flow. The flow now prints the slack after the global-route repair's hold rounds
  too (`FLW-1043`).
- The lane queues' write stage (commit 6e4e8ea, specification, Units): a taken command enters
  its lane queue one cycle later, from registers that hold the hashed lane and the entry; the
  ready terms count the command in that stage. Bench (twelve runs) and latency pass, 112.09
  Gb/s, mutants 90%/85%, coverage 99.5%/98.8% (`signoff run --only
  lock,design,bench,mutants,coverage` on 6e4e8ea). Engine run 37
  (runs/engine_run37_write_stage.rst), placement to global route only: placement -2.7 ps (TNS
  -23.6 ps, run 35: -6.7 / -102.1), tree stage -3.3 ps (TNS -21.2 ps, run 35: -8.9 / -149.3),
  global route's setup repair +11.7 ps; the stored-route reading that came near run 36's routed
  figure gives -164.2 ps on one path into the register block's clock and -67.9 ps on port paths
  with hold buffers, and 2 queue heads among the 300 worst endpoints (run 35's route: 247).
- Engine run 38 (runs/engine_run38_placement_order.rst), trials on lane run 12's views: a
  one-hot write stage with a one-hot write pointer (1fd768d) made each slot gate's enable one
  AND of two registers and passed the bench, latency and mutants, but its top placed at
  -201.0 ps (TNS -228.6 ns) against 6e4e8ea's -2.72 ps (TNS -23.64 ps, run 37's figures
  exactly), so it was reverted. The cause is in global placement: the top-level region, which
  holds only the port buffers, ended its rounds before the west zone with its HPWL up from
  1.16e6 to 1.96e6 um, and placement's repair then inserted 14,115 buffers against 5,081, in
  every unit. A lower overflow target (0.05) did not change that order. The flow since
  a863122 repairs again on the global routes' own reading after the stage's repairs
  (`post_grt.tcl`, up to two rounds while setup is under 30 ps), clears the first detailed
  route's markers in its own session (`post_drt.tcl`), and leaves out the ECO's repair and
  second route where the first route already meets 5 ps of setup and hold with no electrical
  miss and no marker; none of these has run in a top build yet. An ECO that keeps the routed
  wires was tried on the lane: the router kept them but still took its first round through the
  whole block, and stopped after 14 minutes with DRT-1231 on the untouched `scan_en` net.
- Open: a release build of the repaired RTL that reaches sign-off (it needs the port paths'
  hold buffers and the slot gates' enables of engine run 37 mended, a top placement that does
  not depend on the order in which the placer's regions finish (engine run 38), and a build
  short enough to finish in one working session: run 35's build reached the killed route after
  4.7 hours, lane run 12 alone took 2.0 hours on a slower machine,
  and the ECO, with a second full detailed route (61 minutes on run 30, 5,771 s for run 36's
  first route), the final stage, the top's sign-off and its release run come after it), then `--release` at both
  levels and `make handoff`, and its before-and-after table against run 30 (until then release 1.1 at e1f7238 is the signed-off
  release, the design at this commit is not signed off, and the figures above the release
  sections are run 30's); the bench's twelve runs take about 44 s together on a loaded machine,
  over the 40 s that keeps gatesim and mutants quick; the random-lane phase measures one fixed
  draw, and a queue model gives some other draws below 102 Gb/s (doc/verification.rst); the check of each lane clock pin's edge and in-lane latency against the lane's views in flat timing (`make lane-clock-pins`, review C3) is written, but has run only on a placed top, where it fails for want of the lane clock nets, and not on a routed one;
  the integration notes' rule for `scan_en` from the release build's measured arrival.

Open, by class (engine run 30):

- Timing margin. Setup at sign-off is +5.4 ps. The ECO's repair times the nets that it changes
  on global-route estimates, and on run 30 the route read those paths 13.6 ps slower than the
  estimates (run 29: 4.6 ps), where the repair had sized 26 cells differently and moved one hold
  buffer onto a near-critical path (traced after the run, in the record).
- The ECO's incremental global route ends with one GCell over by one track beside the east
  edge's egress pins (capacity 27, usage 28). The ECO's log reports it only as GRT-0115, since
  the route writes a database marker and no congestion report; the detailed route resolves it.
- Clock tree and hold buffers. The tree was not shortened: the register tree is delayed by a
  nine-buffer chain to meet the gated registers, which the stock builder balances with the
  lanes' insertion. Run 30 carries 14,294 hold buffers (run 28: 14,625); insertion 365 / 672 /
  774 ps at SS (record).
- The east zone takes the core reset without a local stage. On run 30 the synchronizer's
  output reaches the egress gate's enable with +30.3 ps of setup at SS, the worst of its east-zone
  paths (run 22: -0.1 ps, run 25: +50 ps).
- `scan_en` reaches its farthest flop (`u_egress_merger/assembly[86]`) through 111 buffers in
  series (8.2 ns at SS on engine run 30, 5.7 ns on run 26), since no mode times its change;
  doc/integration.rst gives the rule for the chip (8.80 ns from the launching edge). The chain
  comes from the flow's repairs, which see no setup on the enable: 49 of the buffers are the
  fan-out repair's (at most 24 loads each, every one driving the next), 41 placement repair
  buffers, 10 slew repair buffers, 7 hold buffers and 1 wire repeater. A tree for the enable, or
  a timed change of it in the flow, would shorten it; neither is built.
- Four mutants survive the engine's draw and four the lane's, each with the reason that no
  port shows it (doc/verification.rst). The lane's draw catches 46 of 50 since the latency bench
  became its extra bench and checks the lanes' descriptor credits after reset (`signoff run
  signoff/mee_lane.toml --only design,bench,mutants,coverage` and `--only gatesim` on run 30's
  build, both passing; 45 of 50 in run 30's sign-off).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
- Icarus rejects three enum conditionals in `rtl/counter_unit.sv`, so the four-state check runs
  on the synthesized netlists, not on the RTL.

## Release

Release 1.1 is commit e1f7238, the first signed-off build. `make signoff SIGNOFF_RECORD=1` built
it from a clean checkout with an empty build folder (engine run 30 with lane run 10), and the
release runs were then made on the same build, one level at a time beside the other
(`signoff run signoff/NAME.toml --release`, as `SIGNOFF_RELEASE=1` runs them, but started by
hand after the recorded build rather than within it): SIGNOFF PASS mee_lane with 28 checks and
SIGNOFF PASS mee_engine with 29, the figures compared with those of the recorded runs. The
hand-off folder of that build holds 66 files with their manifest, which names commit e1f7238
without local changes (the hand-off was built a second time on the same build for that, with
the same view files, record). Release 1.1 is built again by checking out e1f7238, or on later
commits with `ENGINE_CLOCK_TREE=shared ENGINE_SCAN_ENABLE_TREE=0 ENGINE_HOLD_CELLS=` for its
clock tree, though those commits also carry the later RTL. The scripts that serve only that tree
(flow/engine/tree_branches.tcl and the register part of clock_balance.tcl) and only the grouped
trial tree (lane_trunk.tcl, lane_spine.tcl, clock_groups.tcl) stay in the flow behind those
options and are not run by default.

Release 1.0 was commit 4069b94 (engine run 26), which went out from its best routed database
with the engine not signed off: its release run read SIGNOFF FAIL with 24 checks passed.
