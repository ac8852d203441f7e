# Biskra-MEE

Biskra-MEE is the migration encryption and integrity engine of a trusted-I/O DPU. It
encrypts the dirty pages and device-state records of a confidential VM in AES-128 counter
mode, with a per-page counter that never repeats a pad, and tags each record with GHASH
over its ciphertext and header. The engine (`mee_engine`) holds eight copies of one hardened
lane partition (`mee_lane`) in two rows along an east-west spine, and carries 102 Gb/s of
page traffic at 1.1 GHz in ASAP7.

![Routed engine, run 26](runs/engine_run26_routed.png)

The routed engine of run 26, the release build (563.652 x 397.980 um): lanes in grey, the west
zone (ingress, dispatcher, counter-table port, AXI4-Lite) in blue, the lane docks in orange, the
egress merger in green, repeaters and the clock tree in black.

## Targets and results

Every figure below comes from the release build of commit 4069b94 (lane run 7 and engine run
26, runs/engine_run26_release.rst), built by `make signoff` from a clean checkout with an empty
build folder, unless the row names another run. The lane signs off: SIGNOFF PASS mee_lane with
27 checks, and 28 with the release bars. The engine is not signed off: two real misses remain,
one scan-input path in setup and the static IR drop at the east edge, and both are in
`signoff/pending` with their figures. That `make signoff` did not run whole: the sign-off
command refused `--release` together with `--record`, so both sign-off steps failed at once, and
after the top's flow each remaining step ran on its own on the same build (the record gives the
order and times).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 4 KiB pages on counter hits | at least 102 Gb/s | 112.09 Gb/s | bench `+test=workload` in `signoff run`, lane run 7 and engine run 26 |
| Ingress latency, every lane | at most 5 cycles | 5 (4 without a beat ahead) | `make latency`, release build |
| Egress latency, every lane | at most 5 cycles | 3 | `make latency`, release build |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF PASS mee_lane: 27 passed (setup +43.7 ps, hold +1.7 ps, power 27.8 mW, die 15,729 um2 against 15,730); with `--release`, 28 passed | `signoff run signoff/mee_lane.toml --record`, then `--release`, lane run 7 |
| Engine sign-off, every check | SIGNOFF PASS | not signed off: SIGNOFF FAIL mee_engine, 23 passed. Real misses in slack (one scan input, below), ir (below) and routing (1 marker, below); electrical and clocks (port skew, clock pin slew) have no miss left and failed only on their pending rows of run 25, since taken out; drc (456 of 2,280 windows), lvs, equiv, rtl, bench, mutants, power (234.2 mW) and the others pass | `signoff run signoff/mee_engine.toml --record`, engine run 26 |
| Engine release run | SIGNOFF PASS | SIGNOFF FAIL mee_engine, 24 passed; failed: slack, ir and routing (open items fail under the release bars) and clocks and electrical (only on the release commit's pending rows of run 25, with no miss left); record passes, 15 of 15 figures as recorded. A first release run had been killed by the machine's memory limit at 897 s beside the recorded run | `signoff run signoff/mee_engine.toml --release`, engine run 26 |
| Engine setup / hold at sign-off | at least 0 | setup -245.1 ps at SS on 2 of 20,431 endpoints, from `scan_in[6]` into its chain's first SI pin through a repeater string left by the scan stitch (fixed in the flow since, not run); every lane bus passes, lane 3's input bus at +16.9 ps with the views; hold +5.8 ps | engine run 26 (run 25: -376.1 ps, the same cause) |
| Flat timing, both levels, both modes | at least 0 | setup -197.8 ps at SS (the same scan input), hold +2.3 ps at SS; at FF hold -8.8 ps on 173 ingress port registers (`ing_data`, `ing_cmd_page`) and -3.1 ps inside the lanes; every lane boundary passes in flat timing, hold out of the lanes at +10.8 ps (run 25: -5.2 ps) | `make flat-timing`, engine run 26 with lane run 7 |
| Lane boundary, views against flat | views not kinder than flat | setup into and out of every lane and hold out of 7 lanes read more harshly by the views; hold into 6 lanes 0.6 to 7.9 ps kinder in the views (all positive), hold out of lane 7 1.0 ps kinder (specification, Lane boundary) | `make lane-boundary`, engine run 26 (run 25: hold out of the lanes 8 to 15 ps kinder) |
| Engine IR drop, static | at most 1% | VSS 1.04%, VDD 1.01%, both at egress merger cells on the east edge | engine run 26 (run 25: VSS 1.08% in the west zone) |
| Engine routing and LVS | no marker, no short | the ECO's route ended with 3 M3 markers against VSS in the west zone, and sign-off's routing check finds 1 (M3 spacing, VSS to `net23798` at 84.8, 232.4 um); lvs finds no short | engine run 26 (run 25: 1 marker) |
| Engine clock port skew | at most 45.45 ps | within the limit (run 25: 49.4 ps on 25 registers) | engine run 26 |
| Top hold buffers | not specified | 13,124 (21.8% of 60,232 cells): 3,061 at the lane boundary (the views' new early derate), 2,977 on scan hops, 2,616 on port paths, 2,290 between trees, 2,180 other; clk insertion 379 / 680 / 795 ps at SS (min / mean / max) | `make engine-clock-census`, engine run 26 (run 22: 12,019; insertion 541 / 632 / 757 ps) |
| Mutants caught | 85% of 30, 70% of 20 in control | 46 of 50: 27 of 30, 19 of 20 in control (the four survivors of run 25) | `signoff run`, engine run 26 |
| Line and branch coverage | 90% each | pass, all bench runs together | `signoff run`, engine run 26, and CI |
| Control outputs after reset | never unknown | known from 20 cycles into reset, 13 outputs | `make xcheck`, release build |
| Lane utilization, routed | 52% | 51.7% (cells, taps and macros over the core) | `make figures`, release build |
| Lane outline, height / width | 1.5 | 102.384 x 153.632 um (1.501) | lane run 7 |
| Scan chains, routed | every chain shifts | 17 of 17 chains | `make scan-shift`, release build |
| Engine global route | no overflow | 0 | engine run 26 |
| SLVT share of cells | at most 35% | lane 9.4%, top 6.6%, whole 8.9% | `make figures`, release build |
| Engine die | about 444 x 310 um planned | 563.652 x 397.980 um, utilization 60.3% with the lanes | engine run 26 |
| Top cells | about 16,000 planned | 60,232 routed, 8,834.2 um2 | engine run 26 |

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
| `make bench` | the eleven engine bench runs in Verilator, without `signoff` |
| `make latency` | worst ingress and egress latency of every lane |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `lane-final`, `lane-abstract` | the lane flow to GDS and its abstract and timing views |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the top flow with the lane's views, to GDS; `engine-eco` repairs the routed top on its own extraction and routes it again on the kept global routes, before the final stage |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, the bus plan, the checks below and the hand-off; it fails unless both levels read SIGNOFF PASS and every check passes. `SIGNOFF_RECORD=1` writes runs/signoff.csv, and `SIGNOFF_RELEASE=1` adds a release run after each recorded one. On the release build the flow took 4 h 24 min to both GDS (lane 64 min, top 3 h 10 min with its ECO), and the engine's recorded sign-off 89 min beside other runs |
| `make scan-shift`, `scan-shift-fails` | shifts a pattern through every chain of the routed netlists |
| `make xcheck`, `xcheck-fails` | four-state reset check in Icarus on the synthesized netlists |
| `make flat-timing`, `flat-timing-fails` | flat timing of the top with its eight lanes in OpenSTA, both modes, slow and fast |
| `make figures`, `figures-fails` | SLVT share, lane utilization and aspect, clock insertion and skew, the top's clock roots against the die's middle |
| `make engine-bus-plan` | repeaters, routed length by layer and worst slack of each lane bus; with `FLAT=1` also each bus's worst slack in flat timing |
| `make lane-boundary` | each lane's worst boundary setup and hold with the lanes' timing views, as the top's sign-off reads them, beside flat timing (after `make flat-timing`) |
| `make engine-floorplan-check`, `engine-floorplan-check-fails` | reads the eight lane placements back from the placed top: orientation, M5 pins and M6 shapes on the top's tracks, slots and channels |
| `make engine-clock-census` | the top's hold buffers by cause and zone, tree insertion and the clock OCV of the lane bus stages, at SS and FF |
| `make handoff`, `handoff-fails` | the hand-off folder (build/handoff): both levels' GDS, LEF abstracts, Liberty views at slow, typical and fast, netlists, SPEFs, mode SDCs, lane port budgets, bus plan and flat timing reports, each read back in OpenROAD, with a sha256 manifest (about 2.5 minutes) |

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

- RTL of every unit at full size, the testbench (eleven runs, built with assertions), the
  latency run, the reference model and both Murphi models, all passing. Coverage runs in CI.
- The lane, signed off at the budgets of the routed top (lane run 7, SIGNOFF PASS with 27
  checks, and with 28 under the release bars): the input bus with 70% of the period outside and
  an earliest arrival of 40 ps, views at the 150 ps input edge that the top guarantees, derived
  in the specification (Lane views), with that limit on every input pin.
- The engine routed to GDS six times (runs 17, 20, 22, 25, 26), with 17 scan chains as the
  specification gives them and its sign-off run whole in both modes. Logic equivalence at the
  top passes (`equiv`, `rtl`).
- The lane boundary: every lane bus passes at sign-off and in flat timing, and the views read
  the boundary no more kindly than flat timing except hold into six lanes (by at most 7.9 ps, all
  positive). Hold out of the lanes, 8 to 15 ps kinder in the views on run 25, is now read more
  harshly by them: the view cells carry an early derate of 0.88, measured on the lane
  (specification, Hold out of the lanes).
- Electrical and clocks at the top: no lane pin over the 150 ps limit, port skew and clock-pin
  slew within their limits on run 26.
- `engine_id` is registered at the pin (its path missed by 3.2 ps on run 25).
- The top's clock tree is rooted at mid-spine (R20); `make figures` checks it.
- The lanes' placements are read back from the placed top (R10, `make engine-floorplan-check`,
  passing on the release build, and failing on a lane moved by a fraction of a track).
- The hand-off (`make handoff`) builds and reads back every view from the release build's
  databases (66 files with a manifest), and the integration notes (doc/integration.rst) cover
  placement, power, clocks, resets, budgets and scan.

Open, by class (engine run 26):

- Timing. Sign-off setup -245.1 ps at SS on 2 endpoints, from `scan_in[6]` into its chain's first
  SI pin: timing-driven global placement buffered the pre-stitch net from the port to lane 3, and
  the scan stitch took the tail of that string as the chain's head, so the chain runs 0.64 ns
  east and back. Commit bfe4059 moves every chain head to its port buffer and removes the
  strings. Judged to global route in engine run 27 (runs/engine_run27_chain_heads.rst), it
  takes placement from -232.6 to -1.4 ps and the tree from -306.0 to +0.8 ps, and the global
  route's setup repair ends at +19.4 ps; that flow has not been routed or signed off. Flat timing at FF fails
  hold by 8.8 ps on 173 ingress port registers and by 3.1 ps inside the lanes, which the top's
  sign-off passes (not traced).
- Power. Static drop 1.04% on VSS and 1.01% on VDD at the egress merger's cells on the east
  edge, beyond the last M7 strap pair.
- Routing. The ECO's route ended with 3 M3 markers against VSS in the west zone, near supply via
  stacks, as on runs 22 and 25.
- Flow. No single `make signoff` of one commit has read SIGNOFF PASS at both levels. The
  release build's `make signoff` stopped its two sign-off steps at once (`--release` with
  `--record`, fixed in `scripts/signoff.sh` since) and ran its later steps one by one.
- Clock tree and hold buffers. Engine run 22 carried 12,019 hold buffers (21.4% of its cells),
  and the measures of runs/engine_run22_clock_census.rst are not made. The register tree's
  level-3 branches become BUFx16f since commit 40ddadf (run 25: 105 to 110 ps at SS on BUFx8
  branches carrying 56 to 57 fF), judged to global route only (engine run 27).
- The east zone takes the core reset without a local stage (-0.1 ps into the egress gate's
  enable on run 22, +50 ps on run 25).
- `scan_en` reaches the egress flops through 73 buffers in series (5.2 ns at SS), since no mode
  times its change; doc/integration.rst gives the rule for the chip.
- The lane's hold margin is +1.7 ps alone.
- Four mutants survive on the engine bench and five on the lane's own draw, because no port
  shows them (doc/verification.rst).
- The busy-lane run passes at exactly its bound (80.0% of the small records' rate alone).
- The counter-table tag cannot tell a stale response for the same page from a fresh one, so
  the table must reset with the core (doc/interface.rst, Counter table).
- Icarus rejects three enum conditionals in `rtl/counter_unit.sv`, so the four-state check runs
  on the synthesized netlists, not on the RTL.

## Release

Release 1.0 is commit 4069b94, built from a clean checkout with an empty build folder by
`make signoff` (the flow of both levels to GDS, and then, one by one on the same build, the
recorded sign-off of each level, its release run, the bus plan, flat timing, the lane boundary,
figures, scan shift, the four-state check, latency, the floorplan check and `make handoff`).
The engine is not signed off, so the release goes out from its best routed database with every
open item in `signoff/pending`. The lane reads SIGNOFF PASS under the release bars. The engine's release run reads SIGNOFF
FAIL with 24 checks passed, failing on its open items (slack, ir, routing) and on two pending
rows of run 25 that the release commit still carried (clocks, electrical). The commits after
4069b94 change records, documents, report scripts and three flow steps that no full build has
run: the release run's order in `scripts/signoff.sh`, and the scan chain heads and the register
tree's branch drive, both judged to global route in engine run 27.
