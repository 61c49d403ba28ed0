#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the arithmetic unit tests
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$out"

passed=0
failed=0

for top in ebp_fp32_add ebp_dequant_lane; do
  build=$out/$top
  log=$out/$top

  # Build
  # Host float arithmetic is the reference, so the bench is compiled without
  # contraction into fused multiply-add.
  if ! verilator --cc --exe --build -j 4 -Wall --top-module "$top" \
         -CFLAGS "-O2 -ffp-contract=off" -Mdir "$build" -o "${top}_tb" \
         "$rtl_dir/$top.sv" "$root/tests/unit/${top}_tb.cpp" > "$log.build.log" 2>&1; then
    echo "$top: build failed, see $log.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  "$build/${top}_tb" > "$log.run.log" 2>&1
  code=$?
  grep '^FAIL' "$log.run.log" | head -5
  counts=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed$" "$log.run.log")
  if [ -z "$counts" ]; then
    echo "$top: no result line (exit $code), see $log.run.log"
    failed=$((failed + 1))
    continue
  fi
  echo "$counts"
  read -r case_passed case_failed < <(sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1 \2/' <<< "$counts")
  if [ "$code" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
    echo "$top: exit $code without a failed case, see $log.run.log"
    case_failed=1
  fi
  passed=$((passed + case_passed))
  failed=$((failed + case_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
