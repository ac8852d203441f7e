#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_cores}
mkdir -p "$build"
plusargs=("$@")
status=0

# Plusargs given to this script (such as +break=1) go to every bench.
run_bench() {
  local name=$1
  shift
  local log=$build/$name.log
  if ! verilator --binary --timing -Wno-fatal --assert --threads 1 -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    status=1
    return
  fi
  local top
  top=$(ls "$build/$name"/V*_tb | head -n 1)
  "$top" "${plusargs[@]}" > "$log" 2>&1
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    grep '^PASS' "$log"
  else
    grep '^FAIL' "$log" | head -n 5
    echo "FAIL $name: see $log"
    status=1
  fi
}

cd "$root"
run_bench aes_core_tb --top-module aes_core_tb rtl/aes_core.sv tests/unit/aes_core_tb.sv
for digit_bits in 32 16; do
  run_bench ghash_unit_tb_$digit_bits --top-module ghash_unit_tb -GDIGIT_BITS=$digit_bits rtl/ghash_unit.sv tests/unit/ghash_unit_tb.sv
done
exit $status
