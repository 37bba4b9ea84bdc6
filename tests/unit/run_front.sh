#!/bin/bash
# Front end unit tests
set -u
cd "$(dirname "$0")/../.."

taps=${TAPS:-48}
rtl=${RTL_DIR:-rtl}
cases_dir=${CASES:-tests/cases}
build=${FRONT_BUILD:-build/front}/obj_$taps${RTL_DIR:+_$(basename $rtl)}
mkdir -p "$build"

echo "front: building with TAPS=$taps"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GTAPS="$taps" --top-module front_tb -Mdir "$build" -o front_tb \
  tests/unit/front_tb.sv \
  $rtl/che_capture.sv $rtl/che_correlator.sv $rtl/che_corr_bank.sv $rtl/che_corr_tap.sv \
  $rtl/che_reference.sv $rtl/che_tap_select.sv $rtl/che_clock_gate.sv \
  $rtl/che_sram_2048x39.sv $rtl/che_sram_256x32.sv \
  tb/models/fakeram7_2048x39.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_R.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "front: FAIL build"; exit 1; }

failed=0
passed=0

run() {
  local label=$1
  shift
  echo "front: running $label"
  "$build/front_tb" "$@" > "$build/$label.log" 2>&1
  sed 's/^/  /' "$build/$label.log" | grep -v "^  - "
  if grep -q "^PASS" "$build/$label.log" && ! grep -q "^FAIL" "$build/$label.log"; then
    passed=$((passed + 1))
  else
    echo "front: FAIL $label"
    failed=$((failed + 1))
  fi
}

run ties +test=ties
cases=${FRONT_CASES:-"workload_a workload_b fullscale residues separation dominant known_v payload_a"}
for name in $cases; do
  if [ -f "$cases_dir/${name}_smp.hex" ]; then
    run "$name" +case="$cases_dir/$name"
  else
    echo "front: FAIL $name (no vectors in $cases_dir)"
    failed=$((failed + 1))
  fi
done
run parity_invert +case="$cases_dir/workload_a" +parity_invert

echo "front: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
