#!/bin/sh
# Build and run the reference generator's test against the standard's chip order
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/front/reference_tb}
mkdir -p "$out"

echo "reference: building reference_tb on $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module reference_tb -Mdir "$out/obj" -o reference_tb \
  "$root/tests/unit/reference_tb.sv" "$rtl/che_reference.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "reference: FAIL build"
  exit 1
}
"$out/obj/reference_tb" > "$out/run.log" 2>&1
cat "$out/run.log"
if grep -q "^reference_tb PASS" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"; then
  echo "reference: PASS"
else
  echo "reference: FAIL"
  exit 1
fi
