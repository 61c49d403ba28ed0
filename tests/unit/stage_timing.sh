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
seq_lib=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

liberty_args=""
for lib in "$lib_dir"/*.lib; do
  liberty_args="$liberty_args -liberty $lib"
done

printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"
abc_args="-script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* $liberty_args"
synth_args="-flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v"

# ---------------------------------------------------------------- per module

status=0

# Check the STAGE lines of one timing report. The logic depth of a stage is
# held to the limit only for stage mapping, and every path needs positive
# slack at the 943 ps clock.
check_report() {
  local top=$1 mode=$2 count=$3 report=$4 logic_limit=$5
  local lines
  lines=$(grep -c '^STAGE' "$report" || true)
  if [ "$lines" -ne $(( count + 1 )) ] || grep -q '^ERROR' "$report"; then
    echo "$top $mode: timing report incomplete, see $report"
    status=1
    return
  fi
  while read -r _ stage arrival logic slack _; do
    local verdict=ok
    # An arrival of zero means the report was not read in picoseconds.
    if awk -v a="$arrival" -v g="$logic" -v s="$slack" -v l="$logic_limit" \
         'BEGIN { exit !(a <= 0 || g < 0 || g > l || s < 0) }'; then
      verdict=FAIL
      status=1
    fi
    printf '%-18s %-7s %-7s arrival %6.1f  logic %6.1f  slack %6.1f ps  %s\n' \
      "$top" "$mode" "$stage" "$arrival" "$logic" "$slack" "$verdict"
  done < <(grep '^STAGE' "$report")
}

run_sta() {
  local top=$1 netlist=$2 count=$3 report=$4
  LIB_DIR=$lib_dir NETLIST=$netlist TOP=$top STAGES=$count INPUT_DELAY=${INPUT_DELAY:-100} \
    sta -no_init -exit "$root/tests/unit/stage_timing.tcl" > "$report" 2>&1 || true
}

run_module() {
  local top=$1 count=$2
  local base=$out/$top

  # Stage depth: every stage is mapped on its own, so that area recovery
  # cannot stretch a short stage up to the delay of the longest one. Stages
  # are found by walking forward from the data inputs, one register rank at
  # a time.
  local cone_script="select -set start i:* i:clk %d"
  for stage in $(seq "$count"); do
    cone_script="$cone_script
      select -set cone @start %co*:-[Q,QN]
      select -set rank @cone t:DFF* %i
      abc $abc_args @cone t:* %i t:DFF* %d
      select -set start @rank %co1:+[Q,QN] @rank %d"
  done
  if ! yosys -q -l "$base.stage.yosys.log" -p "
    read_liberty -lib $seq_lib
    read_slang $root/rtl/$top.sv
    synth -top $top $synth_args
    opt -purge
    dfflibmap -liberty $seq_lib
    opt
    setundef -zero
    $cone_script
    select -clear
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    splitnets
    opt_clean -purge
    tee -o $base.stage.cells.txt stat
    write_verilog -noattr -noexpr $base.stage.v
  " > /dev/null; then
    echo "$top stage: synthesis failed, see $base.stage.yosys.log"
    status=1
    return
  fi
  if grep -q '\$_' "$base.stage.cells.txt"; then
    echo "$top stage: generic cells left after mapping, see $base.stage.cells.txt"
    status=1
  fi
  run_sta "$top" "$base.stage.v" "$count" "$base.stage.sta.log"
  check_report "$top" stage "$count" "$base.stage.sta.log" "$limit"

  # Whole module in one mapping, as the flow synthesizes it
  if ! yosys -q -l "$base.module.yosys.log" -p "
    read_slang $root/rtl/$top.sv
    synth -top $top $synth_args
    opt -purge
    dfflibmap -liberty $seq_lib
    opt
    setundef -zero
    abc $abc_args
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    splitnets
    opt_clean -purge
    tee -o $base.module.cells.txt stat $liberty_args
    write_verilog -noattr -noexpr $base.module.v
  " > /dev/null; then
    echo "$top module: synthesis failed, see $base.module.yosys.log"
    status=1
    return
  fi
  run_sta "$top" "$base.module.v" "$count" "$base.module.sta.log"
  check_report "$top" module "$count" "$base.module.sta.log" 943
  grep -i 'Chip area' "$base.module.cells.txt" | tail -1 | sed "s/^ */$top: /"
}

run_module ebp_fp32_add 3
run_module ebp_dequant_lane 2

if [ $status -ne 0 ]; then
  echo "stage timing: FAIL (stage logic limit $limit ps, slack 0 ps)"
else
  echo "stage timing: pass (stage logic limit $limit ps, slack 0 ps)"
fi
exit $status
