#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state simulation of the RTL in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL  $*"
  echo "FOURSTATE FAIL"
  exit 1
}

# RTL_DIR points at another copy of the RTL, for example a scratch copy with
# a fault, without touching the checkout, and DESIGN_JSON at the design
# description that lists its files.
rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/checks/fourstate}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
test -f "$icg_model" || fail "cell model $icg_model missing"

# Sources in the order of design.json
sources=$(python3 -c "
import json, os, sys
files = json.load(open(sys.argv[2]))['files']
print(' '.join(os.path.join(sys.argv[1], os.path.basename(f)) for f in files))
" "$rtl_dir" "$design_json") || fail "$design_json not read"
for file in $sources tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v; do
  test -f "$file" || fail "source $file missing"
done

# ---------------------------------------------------------------- compile

# The cell library's specify blocks and Icarus's note on constant selects in
# always_comb are expected and left in the log.
timeout 300 iverilog -g2012 -o "$out/fourstate.vvp" -s ebp_fourstate_tb \
  $sources tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v "$icg_model" \
  tests/fourstate/ebp_fourstate_tb.sv > "$out/compile.log" 2>&1 || {
  grep -v 'sorry:' "$out/compile.log" | head -20
  fail "compile, log in $out/compile.log"
}

# ---------------------------------------------------------------- simulate

timeout 120 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  ' "$out/sim.log"

# Every macro $error counts, also one during reset
errors=$(grep -c -E '^ERROR|error:|fakeregfile' "$out/sim.log")
if [ "$errors" -ne 0 ]; then
  grep -m 5 -E '^ERROR|error:|fakeregfile' "$out/sim.log"
  echo "FAIL  macro models    $errors errors in the log"
else
  echo "PASS  macro models    no read and write collision or unknown enable"
fi

[ $status -eq 124 ] && fail "simulation timed out after 120 s"
[ $status -ne 0 ] && fail "simulation exited with $status, log in $out/sim.log"
verdict=$(tail -n 5 "$out/sim.log" | grep -E '^FOURSTATE (PASS|FAIL)')
[ -n "$verdict" ] || fail "no verdict in $out/sim.log"

if [ "$verdict" = "FOURSTATE PASS" ] && [ "$errors" -eq 0 ]; then
  echo "FOURSTATE PASS"
  exit 0
fi
echo "FOURSTATE FAIL"
exit 1
