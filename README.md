# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Clocked engine, run 14](runs/engine_run14_cts.png)

The engine of run 14 after its clock tree (563.652 x 348.030 um): lanes in grey, the west zone
(ingress, dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange, the
egress merger in green, repeaters and the clock tree in black.

## Targets and results

The lane signs off. The engine has its scan chains and clock tree and meets setup after the tree,
but its global route overflows and its detailed route does not converge, so the engine is not yet
routed, extracted or signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | bench `+test=workload` in `signoff run signoff/mee_engine.toml --only lock,design,bench` |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency` |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency` |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (power 27.9 mW, IR drop 0.47%, setup +24.7 ps, hold +4.8 ps) | `signoff run signoff/mee_lane.toml --record`, lane run 4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50 on the engine bench | `signoff run ... --only mutants`, in CI |
| Line and branch coverage | 90% each | pass, all bench runs together | `signoff run ... --only coverage`, in CI |
| Control outputs after reset | never unknown | known from 20 cycles into reset, 13 outputs | `make xcheck`, in CI |
| Lane placed setup slack at SS | no worse than -45 ps | +78.9 ps, TNS 0 | lane run 4 (second pass) |
| Lane utilization, routed | 52% | 52.0% | lane run 4, `make figures` |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um (1.501) | lane run 4, `make figures` |
| Lane scan chains, routed | every chain shifts | 2,217 and 2,403 flops, both pass | `make scan-shift-lane` |
| Engine placed setup slack at SS | no worse than -45 ps | -2.9 ps, TNS -9.9 ps | engine run 14 |
| Engine slack after the clock tree | | -0.1 ps setup, -18.0 ps hold (flow, placement parasitics) | engine run 14 |
| Engine global route | no overflow | overflow 25,753 (110,820 with the old abstract) | engine run 15 (run 14) |
| Engine detailed route | no violation | 30,090 after its first round (345,555 with the old abstract), stopped | engine run 15 (run 14) |
| SLVT share of cells | at most 35% | lane 9.1%, top 7.1% (51,367 cells after the tree), whole 8.8% | lane run 4 (`make figures`), engine run 14 |
| Lane cells, first synthesis | about 27,000 planned | 31,741 at 16-bit digits (36,269 at 32) | lane run 1 |
| Top cells | about 16,000 planned | 34,540 synthesized (run 9) | engine run 9 |
| Engine routing, GDS, sign-off, flat timing | the specification's | not reached | open |

The RTL was frozen at the content of commit 0d449b4. Since then one RTL change was made, with
its reason from engine runs 10 and 11: the dispatcher's queue head became a register of its own
(commits d2a4eb7 and 97584f3). It keeps the behaviour cycle for cycle, and the bench, the mutants,
coverage and the latency run were rerun on it. The RTL of commit 97584f3 is the frozen RTL. A
later RTL change needs a reason from a report, a review finding or a failing test, and reruns the
same checks.

The figures come from the runs recorded in runs/ (runs/runs.csv and runs/signoff.csv). The lane's
come from the RTL of commit 0d449b4, whose lane files are unchanged since, and the engine's from
commit 97584f3 on. The engine's slack is the flow's own timing with placement parasitics. The
SRAM views are typical only, so every figure through an SRAM is an estimate.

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
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-final` | the top flow with the lane's views, to GDS |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, and the checks below |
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
  27 checks), with its abstract and timing views built by `make lane-abstract`, one session a
  corner, from the constraints without a driving cell. Its abstract now leaves each pin's own
  wire out of the obstructions, which had left the top's router no access to the pins.
- The engine through its clock tree: 17 scan chains stitched as the specification gives them,
  the tree balanced at the slow corner, setup met within 0.1 ps after the tree (run 14).
- Own checks written, each with a failing case: scan shift simulation, four-state reset check,
  flat timing, design figures, and `make signoff` to run them after both levels' sign-off.

Open:

- The engine's routing. Its global route overflows by 25,753 (run 15), most of it over the west
  edge of lanes 0 and 4, where the dispatcher's outputs leave the west-zone fence above and below
  the spine and turn east over the first lane, and 22% in the spine. Run 14, with strips over
  every unreserved M6 track in the lane's abstract, overflowed by 110,820. The detailed router's
  first round ends with 30,090 violations in run 15 (345,555 in run 14), most of them
  end-of-line keep-outs and shorts on M2 to M4. GDS, extraction, the engine's sign-off run (both modes), flat timing,
  the top's scan shift simulation, IR drop and the bus plan's figures wait for a routed top, so
  `make signoff` does not pass yet and its run time is not recorded.
- Engine hold after the tree: -18.0 ps on a few shift paths (run 14). The tree's mean insertion
  is about 800 ps at the slow corner, because the tree builder delays every gated branch to the
  lanes' insertion delay.
- The top's clock tree is the stock tree builder's, not the planned trunk from mid-spine (R20).
- RTL paths found at the top and not changed: `engine_id` is not registered before the
  counter-table address sum, and the east zone takes the core reset without a local stage.
- The lane's hold margin is +4.8 ps alone, and flat timing may find it 4 to 6 ps worse.
- Four mutants survive because no port shows them (doc/verification.rst).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
- Icarus rejects three enum conditionals in `rtl/counter_unit.sv`, so the four-state check runs
  on the synthesized netlists, not on the RTL.
