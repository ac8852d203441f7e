# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Routed engine, run 17](runs/engine_run17_routed.png)

The routed engine of run 17 (563.652 x 397.980 um): lanes in grey, the west zone (ingress,
dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange, the egress merger
in green, repeaters and the clock tree in black.

## Targets and results

The lane signs off. The engine is routed to GDS with no global-route overflow and no
detailed-route violation, and its sign-off run has run whole in both modes: SIGNOFF FAIL, with
23 checks passed and six failed (equiv, rtl, ir, slack, clocks, electrical). Every miss stands
in `signoff/pending` with its figure, so the next run reads SIGNOFF OPEN; nothing at the top is
signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | bench `+test=workload` in `signoff run signoff/mee_engine.toml`, engine run 17 |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency` |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency` |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (power 27.9 mW, setup +24.7 ps, hold +4.8 ps) | `signoff run signoff/mee_lane.toml --record`, lane run 4, rerun with signoff 1.6d on commit dec7780 |
| Engine sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, failed equiv, rtl, ir, slack, clocks, electrical (all listed in `signoff/pending`) | `signoff run signoff/mee_engine.toml --record`, engine run 17 |
| Engine setup / hold at sign-off | at least 0 | -15.4 ps (SS, 43 endpoints, all in the dispatcher) / -6.5 ps (FF, one input) | engine run 17 |
| Flat timing, both levels, both modes | at least 0 | setup -136.2 ps (SS func, 22 endpoints into lane 3) and -15.4 ps top to top; hold -1.2 ps (SS), -15.8 ps (FF, 82 input-port endpoints); shift setup +2,487.8 ps | `make flat-timing`, engine run 17 with lane run 4 |
| Engine IR drop, static | at most 1% | 4.28% VDD, 4.12% VSS | engine run 17 |
| Engine clock port skew | at most 45.5 ps | 54.7 ps at SS (265 of 1,019 port registers over) | engine run 17 |
| Engine pin slew | at most 0.32 ns | 241 pins over at SS, worst 0.427 ns | engine run 17 |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50 on the engine bench | `signoff run ... --only mutants`, in CI |
| Line and branch coverage | 90% each | pass, all bench runs together | `signoff run ... --only coverage`, in CI |
| Control outputs after reset | never unknown | known from 20 cycles into reset, 13 outputs | `make xcheck`, in CI |
| Lane utilization, routed | 52% | 52.0% | lane run 4, `make figures` |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um (1.501) | lane run 4, `make figures` |
| Scan chains, routed | every chain shifts | lane: 2,217 and 2,403 flops; top: 17 of 17 chains (2,846 to 2,930 flops with the lanes', and 358 on `axil_clk`) | `make scan-shift`, lane run 4 and engine run 17 |
| Engine global route | no overflow | 0 (25,753 in run 15 with a 40 um spine) | engine runs 16 and 17 |
| Engine detailed route | no violation | 0 after 8 rounds | engine run 17 |
| SLVT share of cells | at most 35% | lane 9.1%, top 7.8%, whole 8.9% | `make figures`, lane run 4 and engine run 17 |
| Engine die | about 444 x 310 um planned | 563.652 x 397.980 um, utilization 59.6% with the lanes | engine run 17 |
| Top cells | about 16,000 planned | 33,748 synthesized, 49,917 routed (4,539 hold buffers) | engine run 17 |

The RTL was frozen at the content of commit 0d449b4. Since then one RTL change was made, with
its reason from engine runs 10 and 11: the dispatcher's queue head became a register of its own
(commits d2a4eb7 and 97584f3). It keeps the behaviour cycle for cycle, and the bench, the mutants,
coverage and the latency run were rerun on it. The RTL of commit 97584f3 is the frozen RTL. A
later RTL change needs a reason from a report, a review finding or a failing test, and reruns the
same checks.

The figures come from the runs recorded in runs/ (runs/runs.csv and runs/signoff.csv). The lane's
come from the RTL of commit 0d449b4, whose lane files are unchanged since. The engine's come from
engine run 17: the flow of commit 0b1fa51 through global route, detailed route and the final
stage with the sweep of `flow/engine/pre_final.tcl`, which commit 4006ed0 adds (its stitch
counterpart did not run in run 17, whose placement is run 16's). The SRAM views are typical
only, so every figure through an SRAM is an estimate.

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
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the top flow with the lane's views, to GDS; `engine-eco`, outside the chain, repairs the routed top on its own extraction and routes it again (engine run 18: slew misses 241 to 76, setup -15.4 to -39.8 ps, not taken) |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, the bus plan and the checks below; it fails unless both levels read SIGNOFF PASS and every check passes. Not run whole yet: its stages add up to about 4 hours (see Status) |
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
- The engine routed to GDS (run 17): 17 scan chains stitched as the specification gives them,
  the stock tree balanced at the slow corner, a spine as tall as the west zone's fence, so
  that global route has no overflow (25,753 with the 40 um spine of run 15), repair at global
  route, and a detailed route that ends with no violation. The sign-off run has run whole in
  both modes; every miss is in `signoff/pending`.
- The top's own checks on the routed netlists: scan shift (17 of 17 chains), figures (SLVT,
  outline, clocks), the bus plan (in the specification), and flat timing of the top with its
  eight lanes, which runs and fails on the misses below.

Open, by class (engine run 17 unless named):

- Timing. Sign-off setup -15.4 ps at SS on 43 endpoints of the dispatcher's queue pop, where
  the gated launch clock arrives about 100 ps after the free capture clock; hold -6.5 ps at FF
  on the input `ing_data[33]`. Flat timing: setup -136.2 ps at SS on the input buses to lane 3
  (a weak repeater with a 332 ps slew at the lane pin; the level's sign-off, which times the
  lane by its view, saw +20 ps there, and why the two differ by 156 ps is not traced yet), and hold -15.8 ps at FF on 82 paths from input ports (flat timing counts
  the port budgets from the mean over the lanes' registers too, the level's sign-off from the
  top's own). The next step is an ECO on the routed top that keeps the unchanged wires: a repair on the routed extraction followed by
  a whole new route took slew misses from 241 to 76 but lost setup to the new wires (-15.4 to
  -39.8 ps, engine run 18, not taken), and a route in the repair's session without destroying
  the old wires restarted from every net (run 16).
- Electrical. 241 pins over the 0.32 ns slew limit at SS (worst 0.427 ns), 7 at TT.
- Clocks. Port skew 54.7 ps against 45.5 ps at SS; the top's tree is the stock builder's from
  the west edge (insertion 560 to 804 ps), not the planned trunk from mid-spine (R20).
- Power. Static IR drop 4.28% (VDD) and 4.12% (VSS) against 1%; the top's grid down to the
  lanes needs more straps.
- Logic. `rtl`: 205 registers of the top unmatched, one differs (`lane_reset[6].stage`) and 9
  undecided. Synthesis merged the eight lanes' reset pipelines (`lane_reset[*].stage`) into
  three shared flops, so the per-lane copies that the RTL places toward each lane are lost, and
  the merger's grant registers go by the top's net names in the RTL; the registers they feed
  are unmatched with them (not traced one by one). The equivalence of the final with the
  synthesized netlist passes its registers, and gatesim passes. `equiv`: the 16
  lane scan inputs that the stitch rewires cannot be declared, since `[[inserted]]` takes only
  the top's ports (a `tool:` row; the scan shift simulation stands in).
- Flow. `make signoff` has not run whole, so its run time is not measured. Its stages, timed
  one by one, add up to about 4 hours: the lane flow 47 minutes (lane run 4's logs), the engine
  flow 88 minutes (run 16's synthesis to tree and run 17's route and final stage, the detailed
  route 43 minutes on 10 threads), lane sign-off 38 minutes, engine sign-off 36.5 minutes, scan
  shift 5, flat timing 7, the rest a few minutes. A clean rebuild now sweeps the stitch's
  floating repeaters right after global placement; that path has not run yet.
- RTL paths found at the top and not changed: `engine_id` is not registered before the
  counter-table address sum, and the east zone takes the core reset without a local stage.
- The lane's hold margin is +4.8 ps alone; flat timing finds the worst lane-internal hold at
  +2.3 ps (FF).
- Four mutants survive because no port shows them (doc/verification.rst).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
- Icarus rejects three enum conditionals in `rtl/counter_unit.sv`, so the four-state check runs
  on the synthesized netlists, not on the RTL.
