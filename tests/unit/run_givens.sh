#!/bin/bash
# Givens engine unit tests against the model's matrix and angle vectors
set -u
cd "$(dirname "$0")/../.."

cases_dir=${CASES:-tests/cases}
build=${GIVENS_BUILD:-build/givens/obj_unit}
mkdir -p "$build"

echo "givens: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module givens_tb -Mdir "$build" -o givens_tb \
  tests/unit/givens_tb.sv \
  rtl/che_givens.sv rtl/che_givens_seq.sv rtl/che_givens_lane.sv rtl/che_compress.sv \
  rtl/che_dot_product.sv rtl/che_cordic.sv rtl/che_clock_gate.sv rtl/che_sram_256x64.sv \
  tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "givens: FAIL build"; exit 1; }

failed=0
passed=0
cases=${GIVENS_CASES:-"workload_a workload_b fullscale residues separation dominant known_v payload_a payload_b saturation"}
for name in $cases; do
  echo "givens: running $name"
  "$build/givens_tb" +case="$name" +dir="$cases_dir" +meta > "$build/$name.log" 2>&1
  sed 's/^/  /' "$build/$name.log" | grep -v "^  - "
  if grep -q "^PASS" "$build/$name.log" && ! grep -q "^FAIL" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    echo "givens: FAIL $name"
    failed=$((failed + 1))
  fi
done

echo "givens: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
