#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
period=${PERIOD_NS:-0.909}
jobs=${JOBS:-8}

RUNS="+test=workload
+test=mixed +engine_id=2
+test=resets +seed=1
+test=resets +seed=2 +engine_id=3
+test=sweep
+test=axi
+test=errors +engine_id=1
+test=credits
+test=races
+test=status_sweep
+test=busy_lane
+test=dispatch"

# BUILD
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module mee_engine_tb --Mdir "$build/obj_dir" -o mee_engine_tb -I"$root/tb" \
  "$root"/tests/models/ICGx1_ASAP7_75t_R.sv "$root"/rtl/macros/*.sv "$root"/rtl/*.sv \
  "$root/tb/mee_engine_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 2; }

# RUNS
status=0
index=0
while read -r args; do
  index=$((index + 1))
  log="$build/run$index.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj_dir/mee_engine_tb" $args +period_ns="$period") > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- \|^[[:space:]]*$' "$log" | tail -1)
  printf '%-36s %6.2f s  %s\n' "$args" "$(echo "$end - $start" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ]; then
    grep 'BENCH FAIL' "$log" | head -5
    status=1
  fi
done <<LIST
$RUNS
LIST
exit $status
