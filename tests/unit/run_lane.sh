#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_lane}
mkdir -p "$build"
cd "$root"

# Memories and unreset registers start random, so the bench sees what an unwritten SRAM holds.
sources=(
  rtl/mee_lane.sv rtl/lane_input.sv rtl/counter_unit.sv rtl/pad_generator.sv rtl/trailer_queue.sv
  rtl/lane_output.sv rtl/aes_core.sv rtl/ghash_unit.sv rtl/counter_cache_ram.sv rtl/tag_buffer_ram.sv
  rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv rtl/clock_gate.sv
  tests/models/ICGx1_ASAP7_75t_R.sv tests/unit/mee_lane_smoke_tb.sv
)
status=0
for digit_bits in 32 16; do
  name=mee_lane_smoke_$digit_bits
  log=$build/$name.log
  if ! verilator --binary --timing -Wno-fatal --assert --x-initial unique --timescale 1ns/1ps --threads 1 \
      --top-module mee_lane_smoke_tb -GGHASH_DIGIT_BITS=$digit_bits -Mdir "$build/$name" "${sources[@]}" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    status=1
    continue
  fi
  "$build/$name/Vmee_lane_smoke_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@" > "$log" 2>&1
  if grep -q '^PASS' "$log" && ! grep -q -e '^FAIL' -e '^ERROR' -e 'Assertion failed' "$log"; then
    echo "$(grep '^PASS' "$log") (GHASH_DIGIT_BITS=$digit_bits)"
  else
    grep -e '^FAIL' -e '^ERROR' -e 'Assertion failed' "$log" | head -n 10
    echo "FAIL $name: see $log"
    status=1
  fi
done
exit $status
