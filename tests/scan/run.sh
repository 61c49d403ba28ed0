#!/usr/bin/env bash
# ============================================================================
# run.sh : chain order and scan shift of the stitched netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL  $*"
  echo "SCAN FAIL"
  exit 1
}

results=build/ebp/results
out=${SCAN_OUT:-build/checks/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

# Latest database of the flow unless one is given
if [ -z "${SCAN_ODB:-}" ]; then
  for stage in 6_final 5_2_route 5_1_grt 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      SCAN_ODB=$results/$stage.odb
      break
    fi
  done
fi
[ -n "${SCAN_ODB:-}" ] || fail "no placed database in $results"
SCAN_CHAINS=${SCAN_CHAINS:-$results/scan_chains.txt}
echo "      database       $SCAN_ODB"

# ---------------------------------------------------------------- netlist

SCAN_ODB=$SCAN_ODB SCAN_CHAINS=$SCAN_CHAINS SCAN_OUT=$out \
  timeout 300 openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > "$out/openroad.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  ' "$out/openroad.log"
[ $status -eq 0 ] || fail "netlist, chain list or chain order, log in $out/openroad.log"
grep -q '^PASS  chain order' "$out/openroad.log" || fail "chain order not traced, log in $out/openroad.log"
test -s "$out/lengths.txt" || fail "no chain lengths read"

# SCAN_NETLIST replaces the database's netlist, for example with a scratch
# copy in which a chain is cut.
netlist=${SCAN_NETLIST:-$out/netlist.v}
test -s "$netlist" || fail "netlist $netlist missing"

# The kit ships RVT models only. LVT and SLVT cells have the same function,
# so a run-time copy of the netlist names the RVT twin.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"

# Flop outputs get 100 ps of clock-to-output delay in a run-time copy of the
# models. With zero delay, a flop behind more clock buffers than its chain
# neighbour takes the neighbour's new value and the chain skips a stage.
# empty.v holds the tap, fill and decap cells.
mkdir -p "$out/cells"
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  test -f "$file" || fail "cell models missing in $cells"
  sed -E 's/^(\s*)buf \((Q|QN), /\1buf #0.1 (\2, /' "$file" > "$out/cells/$(basename "$file")"
done
grep -q 'buf #0.1 (QN' "$out/cells/"*SEQ*.v || fail "flop models not delayed"

# ---------------------------------------------------------------- compile

timeout 300 iverilog -g2012 -o "$out/scan.vvp" -s ebp_scan_tb \
  tests/scan/ebp_scan_tb.sv "$out/cells/"*.v \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
  "$out/netlist_rvt.v" > "$out/compile.log" 2>&1 || {
  grep -v 'sorry:' "$out/compile.log" | head -20
  fail "compile, log in $out/compile.log"
}

# ---------------------------------------------------------------- simulate

plusargs=$(awk '{printf "+length%d=%d ", $1, $2}' "$out/lengths.txt")
timeout 600 vvp -n "$out/scan.vvp" $plusargs > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  ' "$out/sim.log"

errors=$(grep -c -E '^ERROR|error:|fakeregfile' "$out/sim.log")
if [ "$errors" -ne 0 ]; then
  grep -m 5 -E '^ERROR|error:|fakeregfile' "$out/sim.log"
  echo "FAIL  macro models   $errors errors in the log during shift"
else
  echo "PASS  macro models   no read and write collision or unknown enable during shift"
fi

[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -ne 0 ] && fail "simulation exited with $status, log in $out/sim.log"
verdict=$(tail -n 5 "$out/sim.log" | grep -E '^SCAN (PASS|FAIL)')
[ -n "$verdict" ] || fail "no verdict in $out/sim.log"

if [ "$verdict" = "SCAN PASS" ] && [ "$errors" -eq 0 ]; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1
