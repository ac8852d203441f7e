#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${XCHECK_TIME_LIMIT:-180}
lane_netlist=${XCHECK_LANE_NETLIST:-$root/build/lane/results/asap7/mee_lane/base/1_2_yosys.v}
engine_netlist=${XCHECK_ENGINE_NETLIST:-$root/build/engine/results/asap7/mee_engine/base/1_2_yosys.v}
bench="$root/tests/xcheck/mee_engine_xcheck_tb.sv"
icg_model="$root/tests/models/ICGx1_ASAP7_75t_R.sv"
start=$(date +%s)

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

case_file=""
case_top=""
run=engine
if [ $# -gt 0 ]; then
  case_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  [ -f "$case_file" ] || fail "no case file $1"
  case_top=$(basename "$case_file" .sv)
  run=$case_top
fi
build="$root/build/xcheck/$run"

for tool in iverilog vvp yosys timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$build"
mkdir -p "$build"

# NETLISTS
# A netlist older than any source of its level would check old logic.
design_files() {
  "$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$1.json"
}

for level in mee_lane mee_engine; do
  if [ $level = mee_lane ]; then
    netlist=$lane_netlist
    target=lane-synth
  else
    netlist=$engine_netlist
    target=engine-synth
  fi
  [ -f "$netlist" ] || fail "no $level netlist $netlist (make $target)"
  for source in $(design_files $level); do
    if [ "$root/$source" -nt "$netlist" ]; then
      fail "$source is newer than $netlist (make $target)"
    fi
  done
  echo "xcheck: $level netlist $netlist"
done

# RTL
# Icarus is tried on the RTL first. While it rejects a construct the gate-level run below decides.
# -gsupported-assertions skips the concurrent assertion in ghash_unit, which Icarus cannot run.
if [ -z "$case_file" ]; then
  rtl_sources=$(for source in $(design_files mee_engine); do echo "$root/$source"; done)
  if timeout "$time_limit" iverilog -g2012 -gsupported-assertions -o "$build/rtl.vvp" -s mee_engine_xcheck_tb \
      $rtl_sources "$root"/rtl/macros/*.sv "$icg_model" "$bench" > "$build/rtl_compile.log" 2>&1; then
    echo "xcheck: Icarus accepts the RTL, running it"
    timeout "$time_limit" vvp -n "$build/rtl.vvp" > "$build/rtl_run.log" 2>&1
    status=$?
    cat "$build/rtl_run.log"
    [ $status -eq 124 ] && fail "RTL run over $time_limit s"
    [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$build/rtl_run.log" || fail "RTL run (exit $status)"
  else
    echo "xcheck: Icarus rejects the RTL ($build/rtl_compile.log):"
    grep -E "^[^:]+:[0-9]+: (error|sorry)" "$build/rtl_compile.log" | grep -v "sorry: constant selects" | sort -u \
      | while IFS=: read -r file line message; do
        echo "  ${file#$root/}:$line:$message"
        echo "    $(sed -n "${line}p" "$file" | sed 's/^ *//')"
      done
  fi
fi

# CELL MODELS
# Yosys writes the functions of the platform's TT Liberty files as Verilog. The ICG cells have a
# state table that read_liberty skips, so the ICG model of the project's own simulations is used.
liberty=""
for threshold in RVT LVT SLVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    file=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group $threshold TT Liberty file under $flow_home"
    liberty="$liberty read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$build/cells.log" -p "$liberty write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || fail "cell models (see $build/cells.log)"

# GATE-LEVEL RUN
gate_tops="-s mee_engine_xcheck_tb"
[ -n "$case_file" ] && gate_tops="$gate_tops -s $case_top"
timeout "$time_limit" iverilog -g2012 -o "$build/gate.vvp" $gate_tops "$build/cells.v" "$icg_model" \
  "$root"/rtl/macros/*.sv "$lane_netlist" "$engine_netlist" "$bench" $case_file > "$build/gate_compile.log" 2>&1
status=$?
[ -s "$build/gate_compile.log" ] && sed "s|$root/||" "$build/gate_compile.log" | head -n 20
[ $status -eq 124 ] && fail "gate-level compile over $time_limit s"
[ $status -eq 0 ] || fail "gate-level compile (exit $status)"

echo "xcheck: gate-level run${case_file:+ with $case_top}"
timeout "$time_limit" vvp -n "$build/gate.vvp" > "$build/gate_run.log" 2>&1
status=$?
sed "s|$root/||" "$build/gate_run.log"
echo "xcheck: $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "gate-level run over $time_limit s"
[ $status -eq 0 ] || fail "gate-level run (exit $status)"
grep -q "^XCHECK PASS" "$build/gate_run.log" || fail "gate-level run"
