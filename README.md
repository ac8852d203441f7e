# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Placed engine, run 9](runs/engine_run9_placed.png)

The placed engine of run 9 (503.658 x 348.030 um): lanes in grey, the west zone (ingress,
dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange and the egress
merger in green.

## Targets and results

The lane signs off. The engine is placed at both levels but not yet routed or signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | bench `+test=workload` in `signoff run signoff/mee_engine.toml --only lock,design,bench` |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency` |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency` |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (power 27.9 mW, IR drop 0.47%, setup +24.7 ps, hold +4.8 ps) | `signoff run signoff/mee_lane.toml --record`, lane run 4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50 on the engine bench | `signoff run ... --only mutants`, in CI |
| Line and branch coverage | 90% each | pass, all bench runs together | `signoff run ... --only coverage`, in CI |
| Lane placed setup slack at SS | no worse than -45 ps | +78.9 ps, TNS 0 | lane run 4 (second pass) |
| Lane utilization, routed | 52% | 52.0% | lane run 4 |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um | lane run 4 |
| Engine placed setup slack at SS | no worse than -45 ps | -40.7 ps, TNS -58.7 ps | engine run 9 |
| SLVT share | at most 35% | lane 9.1%, top 13.1% | lane run 4, engine run 9 |
| Lane cells, first synthesis | about 27,000 planned | 31,741 at 16-bit digits (36,269 at 32) | lane run 1 |
| Top cells | about 16,000 planned | 34,540 synthesized, 37,474 placed | engine run 9 |
| Flat timing, IR drop, DRC and LVS of the engine | the specification's | not run | open |

The RTL is frozen at the content of commit 0d449b4. A later RTL change needs a reason from a
report, a review finding or a failing test, and it reruns the bench, the mutants, coverage and
the latency run.

The figures come from the runs recorded in runs/ (runs/runs.csv and runs/signoff.csv), all on
the RTL of commit 0d449b4, which is unchanged since. The engine's placed slack is the flow's own
timing with placement parasitics. The SRAM views are typical only, so every figure through an
SRAM is an estimate.

## Using the repository

The project needs these tools, all on the machine image: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Python 3.11 with `pytest` and `cryptography`, Icarus Verilog, and `rumur` (Debian)
for `make model`. `.ci/run` installs the Python packages when they are missing.

The test command is `make test`. It runs the reference model's tests, the core unit benches,
the latency run, the lane flow through placement with its placement gate, the floorplan
check and its failing case, `signoff run --early` on both levels, and `signoff run
signoff/mee_engine.toml --only lock,design,bench,mutants,coverage`. It ends with a line
`test: N passed, N failed`.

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

- RTL of every unit at full size, the testbench (eleven runs), the latency run, the reference
  model and both Murphi models, all passing.
- The lane: synthesized at 16-bit GHASH digits (the nearer to 27,000 cells), placed, routed
  and signed off (SIGNOFF PASS, 27 checks), with its abstract and timing views built by
  `make lane-abstract`.
- The engine placed with its eight lanes within 5% of the period (run 9).

Open:

- The engine's clock tree, scan stitching, routing, GDS and sign-off. A trial global route of
  run 9 overflowed in the west zone, where the dispatcher's fence is full.
- Flat timing across both levels, the engine's IR drop, the scan shift simulation and the
  four-state reset simulation have not been run.
- Engine run 9 read the lane's views from the first routing pass of lane run 4. They differ from
  the final views by a few picoseconds (clock-to-output and pin capacitance); the next engine run
  reads the final ones.
- RTL paths found at the top: the dispatcher's lane-bus selects drive 128 to 256 bits each,
  `engine_id` is not registered before the counter-table address sum, and the east zone takes
  the core reset without a local stage.
- Four mutants survive because no port shows them (doc/verification.rst).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
