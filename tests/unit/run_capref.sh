#!/usr/bin/env bash
# =============================================================================
# run_capref.sh   Build and run the capture and ref_gen unit testbenches
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/capref/unit}
capture_cases="basic gaps_strobe overrun est_reset disabled random1 random2 random3"
ref_cases="basic paced hold random reset between_rows slow still"

mkdir -p "$build"
cd "$root"

python3 tests/unit/gen_capref.py
git -C "$root" diff --quiet -- tests/cases/capture tests/cases/ref_gen 2>/dev/null \
  || echo "note: regenerated vectors differ from the checked-in copy"

# Builds
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module capture_tb --Mdir "$build/capture_obj" -o capture_tb \
  rtl/tical_pkg.sv rtl/sync_2ff.sv rtl/cap_field.sv rtl/capture.sv \
  tb/unit/capture_tb.sv >"$build/capture_build.log" 2>&1 \
  || { tail -20 "$build/capture_build.log"; echo "FAIL capture: build"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ref_gen_tb --Mdir "$build/ref_gen_obj" -o ref_gen_tb \
  rtl/tical_pkg.sv rtl/sync_2ff.sv rtl/macros/fakeregfile_128x64.sv \
  rtl/macros/fakeram7_256x32.sv rtl/macros/fakeram7_64x256.sv \
  rtl/cap_buffer.sv rtl/sym_store.sv rtl/pulse_table.sv \
  rtl/ref_sum.sv rtl/ref_gen.sv tb/unit/ref_gen_tb.sv >"$build/ref_gen_build.log" 2>&1 \
  || { tail -20 "$build/ref_gen_build.log"; echo "FAIL ref_gen: build"; exit 1; }

# Runs
passed=0
failed=0

run_case() {
  local unit=$1
  local name=$2
  local log=$build/$unit.$name.log
  if timeout 600 "$build/${unit}_obj/${unit}_tb" +dir="tests/cases/$unit" +case="$name" >"$log" 2>&1 \
     && grep -q "^PASS $unit $name:" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL|MISMATCH)|%Fatal|%Error' "$log" || echo "FAIL $unit $name: no result line"
}

for name in $capture_cases; do
  run_case capture "$name"
done
for name in $ref_cases; do
  run_case ref_gen "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
