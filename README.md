# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Placed engine, run 3](runs/engine_run3_placed.png)

The placed engine of run 3: lanes in grey, the west zone (ingress, dispatcher, counter-table
port, AXI4-Lite) in blue, the lane docks in orange and the egress merger in green.

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise. Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | `signoff run signoff/mee_engine.toml --only bench` |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency` |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50, control 95% | `signoff run ... --only mutants` |
| Line and branch coverage | 90% | pass | `signoff run ... --only coverage` |
| Lane placed setup slack at SS | no worse than -45 ps | LANE_PLACED_WNS | runs/LANE_RUN |
| Engine placed setup slack at SS | no worse than -45 ps | ENGINE_PLACED_WNS | runs/ENGINE_RUN |
| Lane utilization, routed | 52% | LANE_UTIL | runs/LANE_RUN |
| Lane aspect (height / width) | 1.5 | 1.5 | flow/lane/config.mk |
| SLVT share | at most 35% | lane LANE_SLVT, top ENGINE_SLVT | runs/runs.csv |
| Core clock at SS, flat, with parasitics | 909 ps | not run | open |
| Static IR drop | 3% (2.0% lane, 1.0% top) | not run | open |

## Using the repository

The project needs these tools, all on the machine image: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Python 3.11 with `pytest` and `cryptography`, and `rumur` (Debian)
for `make model`. `.ci/run` installs the Python packages when they are missing.

The test command is `make test`. It runs the reference model's tests, the core unit benches,
the latency run, the lane flow through placement with its placement gate, the floorplan
check and its failing case, `signoff run --early` on both levels, and `signoff run
signoff/mee_engine.toml --only lock,design,bench,mutants`. It ends with a line
`test: N passed, N failed`.

| Target | What it does |
|---|---|
| `make test` | the checks above, as CI runs them |
| `make bench` | the eight engine bench runs in Verilator, without `signoff` |
| `make latency` | worst ingress and egress latency of every lane |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `lane-cts`, `lane-abstract` | the lane flow and its timing views |
| `make engine-synth`, `engine-place` | the top flow with the lane's views |

## Documents

- doc/specification.rst: the design, its floorplan and clocking, units, reset and key rules
  and the derived sizes and margins
- doc/interface.rst: every port, register and lane bus message
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: the testbench and its runs
- doc/models.rst: the Murphi models and the reference model
- runs/: the run table and a record of each deciding run

## Status

STATUS_TEXT
