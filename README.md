# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Routed engine, run 20](runs/engine_run20_routed.png)

The routed engine of run 20 (563.652 x 397.980 um): lanes in grey, the west zone (ingress,
dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange, the egress merger
in green, repeaters and the clock tree in black.

## Targets and results

The lane signs off. The engine is routed to GDS and its sign-off run has run whole in both
modes on engine run 20: SIGNOFF FAIL, with 19 checks passed, five failed (routing, drc,
lvs, clocks, levels) and five open (equiv, rtl, ir, slack, electrical). Every miss stands in `signoff/pending` with its figure;
nothing at the top is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | bench `+test=workload` in `signoff run signoff/mee_engine.toml`, engine run 20 |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency` |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency` |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (power 27.9 mW, setup +24.7 ps, hold +4.8 ps) | `signoff run signoff/mee_lane.toml --record`, lane run 4, rerun with signoff 1.6d on commit 82ac4b8 |
| Engine sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL: 19 passed; failed routing, drc, lvs, clocks, levels; open equiv, rtl, ir, slack, electrical (all listed in `signoff/pending`) | `signoff run signoff/mee_engine.toml --record`, engine run 20 |
| Engine setup / hold at sign-off | at least 0 | -8.4 ps (SS, 6 endpoints in the dispatcher) / -2.2 ps (FF, one endpoint) | engine run 20 (run 17: -15.4 / -6.5 ps) |
| Flat timing, both levels, both modes | at least 0 | setup -132.6 ps (SS func, 13 of 19 failing endpoints on the input bus into lane 3, which sign-off of the level times at +10.9 ps); hold -2.7 ps (FF, lane 5 reset stage into the lane); shift setup +2,480.7 ps | `make flat-timing`, engine run 20 with lane run 4 |
| Engine IR drop, static | at most 1% | 0.94% VDD, 1.21% VSS (at an east-edge output buffer) | engine run 20 (run 17: 4.28%, 4.12%) |
| Engine clock port skew | at most 45.45 ps | 56.0 ps at SS (3 of 1,020 port registers, late), 45.9 ps at TT and FF (2) | engine run 20 (run 17: 54.7 ps, 265 over) |
| Engine clock-pin slew at TT | at most 60 ps | 119.4 ps on 6 lane reset flops | engine run 20 |
| Engine pin slew | at most 0.32 ns | 1 pin over at SS (0.328 ns) | engine run 20 (run 17: 241 pins) |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50 on the engine bench | `signoff run ... --only mutants`, in CI |
| Line and branch coverage | 90% each | pass, all bench runs together | `signoff run ... --only coverage`, in CI |
| Control outputs after reset | never unknown | known from 20 cycles into reset, 13 outputs | `make xcheck`, in CI |
| Lane utilization, routed | 52% | 52.0% | lane run 4, `make figures` |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um (1.501) | lane run 4, `make figures` |
| Scan chains, routed | every chain shifts | lane: 2,217 and 2,403 flops; top: 17 of 17 chains (2,846 to 2,932 flops with the lanes', and 358 on `axil_clk`) | `make scan-shift`, lane run 4 and engine run 20 |
| Engine global route | no overflow | 0 | engine runs 16, 17 and 20 |
| Engine detailed route | no violation | 3 markers after the ECO's 16 rounds (run 17: 0) | engine run 20 |
| SLVT share of cells | at most 35% | lane 9.1%, top 7.0%, whole 8.7% | `make figures`, lane run 4 and engine run 20 |
| Engine die | about 444 x 310 um planned | 563.652 x 397.980 um, utilization 59.9% with the lanes | engine run 20 |
| Top cells | about 16,000 planned | 57,268 routed, 8,075.6 um2 | engine run 20, `make figures` |

The RTL was frozen at the content of commit 0d449b4. Since then two RTL changes were made, each
with its reason from a report. The dispatcher's queue head became a register of its own, with
its reason from engine runs 10 and 11 (commits d2a4eb7 and 97584f3); it keeps the behaviour
cycle for cycle. A keep attribute on the lane reset pipelines' process (commit 389bd13) keeps
the eight lanes' copies apart in synthesis, with its reason from engine run 17's rtl check, which
found them merged into three flops; it changes no behaviour. The bench, the mutants, coverage
and the latency run were rerun after each. The RTL of commit 389bd13 is the frozen RTL. A later
RTL change needs a reason from a report, a review finding or a failing test, and reruns the same
checks.

The figures come from the runs recorded in runs/ (runs/runs.csv and runs/signoff.csv). The lane's
come from the RTL of commit 0d449b4, whose lane files are unchanged since. The engine's come from
engine run 20: the flow of commit a533dc4 from the tree on (synthesis and placement of commit
72ef462, whose flow files before the tree are the same), and the ECO and final stage of commit
615b692. A clean rebuild from the present commit also runs `reset_stages.tcl` after the tree and
`east_straps.tcl` after the grid, which run 20 ran only in its ECO; that path has not run whole.
The SRAM views are typical only, so every figure through an SRAM is an estimate.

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
| `make bench` | the eleven engine bench runs in Verilator, without `signoff` |
| `make latency` | worst ingress and egress latency of every lane |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `lane-final`, `lane-abstract` | the lane flow to GDS and its abstract and timing views |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the top flow with the lane's views, to GDS; `engine-eco` repairs the routed top on its own extraction and routes it again on the kept global routes, before the final stage |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, the bus plan and the checks below; it fails unless both levels read SIGNOFF PASS and every check passes. Not run whole yet: its stages add up to about 5 hours (see Status) |
| `make scan-shift`, `scan-shift-fails` | shifts a pattern through every chain of the routed netlists |
| `make xcheck`, `xcheck-fails` | four-state reset check in Icarus on the synthesized netlists |
| `make flat-timing`, `flat-timing-fails` | flat timing of the top with its eight lanes in OpenSTA, both modes, slow and fast |
| `make figures`, `figures-fails` | SLVT share, lane utilization and aspect, clock insertion and skew |
| `make engine-bus-plan` | repeaters, routed length by layer and worst slack of each lane bus |

## Documents

- doc/specification.rst: the design, its floorplan and clocking, units, reset and key rules
  and the derived sizes and margins
- doc/interface.rst: every port, register and lane bus message
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: the testbench and its runs
- doc/models.rst: the Murphi models and the reference model
- runs/: the run table and a record of each deciding run

## Status

Closed:

- RTL of every unit at full size, the testbench (eleven runs, built with assertions), the
  latency run, the reference model and both Murphi models, all passing. Coverage runs in CI.
- The lane: synthesized at 16-bit GHASH digits, placed, routed and signed off (SIGNOFF PASS,
  27 checks, rerun with signoff 1.6d), with its abstract and timing views built by
  `make lane-abstract`, one session a corner, from the constraints without a driving cell.
- The engine routed to GDS twice (runs 17 and 20) with 17 scan chains stitched as the
  specification gives them, and its sign-off run whole in both modes on each, every miss in
  `signoff/pending`. Run 20 brings the static drop from 4.28% to 0.94% (VDD) and 1.21% (VSS)
  with a grid aligned to the lanes' supply pins, the rtl check from 206 unmatched registers to
  7 undecided ones by keeping the lane reset pipelines apart, slew misses from 241 to 1 and
  setup from -15.4 to -8.4 ps with a routed ECO on the kept global routes.
- The top's own checks on the routed netlists: scan shift (17 of 17 chains), figures (SLVT,
  outline, clocks), the bus plan (in the specification), and flat timing of the top with its
  eight lanes, which runs and fails on the misses below.

Open, by class (engine run 20):

- Timing. Sign-off setup -8.4 ps at SS on 6 endpoints of the dispatcher's lane buses, hold
  -2.2 ps at FF on one. The routed ECO's repair saw its new nets without a parasitics estimate,
  so the new route took back about 27 ps of setup and most of the hold margin; the next ECO
  estimates them from the incremental global route. Flat timing: setup -132.6 ps at SS on the
  input bus into lane 3, which the level's sign-off times at +10.9 ps through the lane's view
  (the difference is not traced yet), and hold -2.7 ps at FF from lane 5's last reset stage
  into the lane.
- Electrical. One pin over the 0.32 ns slew limit at SS (0.328 ns).
- Clocks. Port skew 56.0 ps at SS (one late queue register and others, 3 over) and 45.9 ps at
  TT and FF (the core reset synchronizer), against 45.45 ps; clock-pin slew 119.4 ps at TT
  on the six lane reset flops that hang on the lanes' clock nets, against 60 ps. The top's
  tree is still the stock builder's with three corrections after it, not the trunk from
  mid-spine (R20).
- Power. Static drop on VSS 1.21% at an east-edge output buffer, against 1%; the M7 pair
  nearest the east edge was taken out for routing.
- Routing and layout. The ECO wrote its database after `extract_parasitics`, which drops the
  router's patches, so sign-off's router check finds 57,865 markers (37,102 of them M2 minimum
  area) and the sampled DRC 44,701 (40,252 V1 enclosure), most in the east zone; `eco.tcl`
  now writes the database first (commit 73dcc69), which has not run yet. The router itself
  ended with 3 M3 markers against supply shapes, one of them the short that lvs reports; lvs
  also finds 11 M2 shapes of the database missing from the GDS (not traced yet).
- Levels. The lane's sign-off report was older than `rtl/mee_engine.sv`, which the keep
  attribute changed; the lane's sign-off, run again after engine run 20's, reads SIGNOFF PASS
  (27 checks, 12 minutes), so the next engine run can read it.
- Logic. `rtl`: 7 registers of the dispatcher undecided, with the lane scan inputs as the
  difference elsewhere. `equiv` and `rtl` on macro inputs: the 16 lane scan inputs that the
  stitch rewires cannot be declared, since `[[inserted]]` takes only the top's ports (two
  `tool:` rows, tried again with signoff 1.6d; the scan shift simulation stands in).
- Flow. `make signoff` has not run whole, so its run time is not measured. Timed one by one
  its stages add up to about 5 hours: the lane flow 47 minutes (lane run 4's logs), the engine
  flow about 2 hours 45 minutes (run 20: placement 8, tree 7, global route 29, detailed route
  75 and the ECO 50 minutes on 13 threads), lane sign-off 38 minutes, engine sign-off
  40 minutes (run 20, 12 cores), scan shift 3, flat timing 7, the rest a few minutes. A clean rebuild from the
  present commit has not run whole either (it runs the lane reset and east-strap steps at
  the tree and the grid, where run 20 ran them in its ECO).
- RTL paths found at the top and not changed: `engine_id` is not registered before the
  counter-table address sum, and the east zone takes the core reset without a local stage.
- The lane's hold margin is +4.8 ps alone.
- Four mutants survive because no port shows them (doc/verification.rst).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
- Icarus rejects three enum conditionals in `rtl/counter_unit.sv`, so the four-state check runs
  on the synthesized netlists, not on the RTL.
