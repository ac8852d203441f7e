#!/usr/bin/env bash
# Both levels from their sources to GDS, the sign-off command on each, and the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_make
log=build/signoff_make/steps.log
: > "$log"

passed=0
failed=0
failures=""
start_all=$SECONDS

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== ${name}" | tee -a "$log"
  "$@" > "build/signoff_make/${name}.log" 2>&1
  local status=$?
  tail -n 5 "build/signoff_make/${name}.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)" | tee -a "$log"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)" | tee -a "$log"
  fi
}

# A step in the background: its status goes to a file that collect reads.
step_background() {
  local name="$1"
  shift
  (
    start=$SECONDS
    "$@" > "build/signoff_make/${name}.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/signoff_make/${name}.status"
  ) &
}

collect() {
  local name="$1"
  wait
  local status=1 seconds=0
  if [ -f "build/signoff_make/${name}.status" ]; then
    read -r status seconds < "build/signoff_make/${name}.status"
  fi
  echo "=== ${name}" | tee -a "$log"
  tail -n 5 "build/signoff_make/${name}.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass (${seconds} s, beside the step before)" | tee -a "$log"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL (${seconds} s, beside the step before)" | tee -a "$log"
  fi
}

# Passes on SIGNOFF PASS only: SIGNOFF OPEN, with every miss listed in signoff/pending, still fails here.
# SIGNOFF_RECORD=1 writes the figures to runs/signoff.csv. SIGNOFF_RELEASE=1 then runs the level
# again with the release bars, which compare the figures with that record (the command refuses
# --release and --record in one run), into a folder of its own; its verdict decides the step.
verdict() {
  local config="$1"
  shift
  local out
  out=$(mktemp)
  signoff run "$config" "$@" ${SIGNOFF_RECORD:+--record} | tee "$out"
  local status=${PIPESTATUS[0]}
  if [ -n "${SIGNOFF_RELEASE:-}" ]; then
    local name
    name=$(basename "$config" .toml)
    signoff run "$config" "$@" --release --out "build/signoff/${name}_release" | tee "$out"
    status=${PIPESTATUS[0]}
  fi
  local last
  last=$(tail -n 1 "$out")
  rm -f "$out"
  [ "$status" -eq 0 ] && [[ "$last" == "SIGNOFF PASS"* ]]
}

# LANE AND ENGINE
# The lane's sign-off runs beside the top's flow on 4 of the 15 cores and is collected before the
# top's sign-off starts, because the top takes the lane's power and levels from the lane's report,
# which a lane sign-off empties when it starts. The top's detailed route, which peaks at 36 GB,
# starts about 50 minutes in.
step lane-final make --no-print-directory lane-final
step lane-abstract make --no-print-directory lane-abstract
rm -f build/signoff_make/lane-signoff.status
step_background lane-signoff verdict signoff/mee_lane.toml -j 4
step engine-final make --no-print-directory engine-final
collect lane-signoff
step engine-signoff verdict signoff/mee_engine.toml -j 15
step engine-bus-plan make --no-print-directory engine-bus-plan

# OWN CHECKS
step scan-shift make --no-print-directory scan-shift
step scan-shift-fails make --no-print-directory scan-shift-fails
step xcheck make --no-print-directory xcheck
step xcheck-fails make --no-print-directory xcheck-fails
step flat-timing make --no-print-directory flat-timing
step flat-timing-fails make --no-print-directory flat-timing-fails
step lane-boundary make --no-print-directory lane-boundary
step figures make --no-print-directory figures
step figures-fails make --no-print-directory figures-fails
step latency make --no-print-directory latency
step engine-floorplan-check make --no-print-directory engine-floorplan-check
step engine-floorplan-check-fails make --no-print-directory engine-floorplan-check-fails

# HAND-OFF
# The manifest names the run by its commit unless SIGNOFF_RUN names it.
step handoff make --no-print-directory handoff HANDOFF_RUN="${SIGNOFF_RUN:-make signoff of $(git rev-parse --short HEAD)}"
step handoff-fails make --no-print-directory handoff-fails

echo "failed steps:${failures:- none}" | tee -a "$log"
echo "signoff: ${passed} passed, ${failed} failed, $((SECONDS - start_all)) s" | tee -a "$log"
[ "$failed" -eq 0 ]
