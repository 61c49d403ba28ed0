#!/usr/bin/env bash
# ============================================================================
# stage_timing.sh : stage depth of the arithmetic units at SS
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/timing
lib_dir=$out/lib
limit=${STAGE_LIMIT_PS:-650}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" "$lib_dir"

# ---------------------------------------------------------------- libraries

# RVT slow corner, unpacked at run time
for name in SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 \
            INVBUF_RVT_SS_nldm_220122; do
  [ -s "$lib_dir/asap7sc7p5t_$name.lib" ] ||
    gunzip -c "$nldm/asap7sc7p5t_$name.lib.gz" > "$lib_dir/asap7sc7p5t_$name.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib_dir/"

liberty_args=""
for lib in "$lib_dir"/*.lib; do
  liberty_args="$liberty_args -liberty $lib"
done

printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"

# ---------------------------------------------------------------- per module

status=0
summary=""

run_module() {
  local top=$1 stages=$2
  local log=$out/$top

  yosys -q -l "$log.yosys.log" -p "
    read_slang $root/rtl/$top.sv
    synth -top $top -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    opt -purge
    dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    opt
    setundef -zero
    abc -script ${ABC_SCRIPT:-$FLOW_HOME/scripts/abc_speed.script} -D ${ABC_DELAY_PS:-943} -constr $out/abc.constr \
        -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* $liberty_args
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    splitnets
    opt_clean -purge
    tee -o $log.cells.txt stat $liberty_args
    write_verilog -noattr -noexpr $log.v
  " > /dev/null

  LIB_DIR=$lib_dir NETLIST=$log.v TOP=$top STAGES="$stages" INPUT_DELAY=${INPUT_DELAY:-100} \
    sta -no_init -exit "$root/tests/unit/stage_timing.tcl" > "$log.sta.log" 2>&1 || true

  local expected count
  expected=$(( $(wc -w <<< "$stages") / 3 ))
  count=$(grep -c '^STAGE' "$log.sta.log" || true)
  if [ "$count" -ne "$expected" ] || grep -q '^ERROR' "$log.sta.log"; then
    echo "$top: timing report incomplete, see $log.sta.log"
    status=1
    return
  fi

  while read -r _ stage arrival slack endpoint; do
    local verdict=ok
    # An arrival of zero means the report was not read in picoseconds.
    if awk -v a="$arrival" -v s="$slack" -v l="$limit" 'BEGIN { exit !(a <= 0 || a > l || s < 0) }'; then
      verdict=FAIL
      status=1
    fi
    printf '%-18s %-8s arrival %7.1f ps  slack %7.1f ps  %s\n' "$top" "$stage" "$arrival" "$slack" "$verdict"
  done < <(grep '^STAGE' "$log.sta.log")
  grep -i 'Chip area' "$log.cells.txt" | tail -1 | sed "s/^ */$top: /"
}

run_module ebp_fp32_add     "stage1 inputs stage1_* stage2 stage1_* stage2_* stage3 stage2_* sum* output sum* outputs"
run_module ebp_dequant_lane "stage1 inputs stage1_* stage2 stage1_* product* output product* outputs"

if [ $status -ne 0 ]; then
  echo "stage timing: FAIL (limit $limit ps arrival, zero slack)"
else
  echo "stage timing: pass (limit $limit ps arrival, zero slack)"
fi
exit $status
