#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_top"
mkdir -p "$build"

top_rtl="mee_engine ingress_port dispatcher lane_dock counter_table_port egress_merger axil_regs key_commit clock_gate reset_synchronizer"
sources=""
for name in $top_rtl; do
  sources="$sources $root/rtl/$name.sv"
done
sources="$sources $root/tests/models/ICGx1_ASAP7_75t_R.sv"

if [ "${LANE:-standin}" = "real" ]; then
  lane_sources=$(ls "$root"/rtl/*.sv "$root"/rtl/macros/*.sv | grep -v -e mee_engine.sv -e ingress_port.sv -e dispatcher.sv \
    -e lane_dock.sv -e counter_table_port.sv -e egress_merger.sv -e axil_regs.sv -e key_commit.sv \
    -e clock_gate.sv -e reset_synchronizer.sv)
else
  lane_sources="$build/mee_lane_standin.sv"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module mee_engine_smoke_tb -Mdir "$build/obj_${LANE:-standin}" \
  $sources $lane_sources "$root/tests/unit/mee_engine_smoke_tb.sv" > "$build/build_${LANE:-standin}.log" 2>&1 \
  || { tail -30 "$build/build_${LANE:-standin}.log"; exit 1; }

plusargs=""
if [ "${LANE:-standin}" = "real" ]; then
  plusargs="+real_lane"
fi
"$build/obj_${LANE:-standin}/Vmee_engine_smoke_tb" $plusargs | tee "$build/run_${LANE:-standin}.log"
grep -q "SMOKE PASS" "$build/run_${LANE:-standin}.log"
