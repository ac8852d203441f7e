#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb/latency
period=${PERIOD_NS:-0.909}
jobs=${JOBS:-8}

# BUILD
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module latency_tb --Mdir "$build/obj_dir" -o latency_tb -I"$root/tb" \
  "$root"/tests/models/ICGx1_ASAP7_75t_R.sv "$root"/rtl/macros/*.sv "$root"/rtl/*.sv \
  "$root/tb/latency_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 2; }

# RUN
(cd "$root" && "$build/obj_dir/latency_tb" +period_ns="$period") > "$build/run.log" 2>&1
code=$?
grep 'LATENCY\|BENCH FAIL' "$build/run.log"
if [ $code -ne 0 ] || ! grep -q '^LATENCY PASS' "$build/run.log"; then
  exit 1
fi
exit 0
