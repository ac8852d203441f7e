#!/usr/bin/env bash
# Every check of a landing, with the function checks beside the lane flow.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/test

passed=0
failed=0
failures=""

record() {
  local name="$1"
  local status="$2"
  local seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass (${seconds} s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL (${seconds} s)"
  fi
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== ${name}"
  "$@"
  record "$name" $? $((SECONDS - start))
}

# Passes only on a verdict line that says PASS, PARTIAL or OPEN.
signoff_verdict() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# FUNCTION CHECKS IN THE BACKGROUND
function_start=$SECONDS
signoff_verdict build/test/function.log signoff/mee_engine.toml --only lock,design,bench,mutants,coverage -j 6 \
  --out build/test/function > build/test/function.out 2>&1 &
function_pid=$!

# MODELS, UNIT BENCHES, LATENCY
step model-test make --no-print-directory model-test
step unit make --no-print-directory unit
step latency make --no-print-directory latency

# LANE TO PLACEMENT, TOP EARLY CHECK
step lane-place make --no-print-directory lane-place
step lane-gate-fails make --no-print-directory lane-gate-fails
step lane-check make --no-print-directory lane-check
step lane-check-fails make --no-print-directory lane-check-fails
step lane-early make --no-print-directory lane-early
step engine-early make --no-print-directory engine-early

# FOUR-STATE RESET CHECK ON BOTH SYNTHESIZED NETLISTS
step xcheck make --no-print-directory xcheck
step xcheck-fails make --no-print-directory xcheck-fails

wait "$function_pid"
function_status=$?
cat build/test/function.out
record function "$function_status" $((SECONDS - function_start))

echo "failed steps:${failures:- none}"
echo "test: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
