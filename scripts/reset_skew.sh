#!/usr/bin/env bash
# Reset skew check of memory contents and registers
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN:-designs/base.json}
rtl_dir=${RTL_DIR:-rtl}
work=build/skew/sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
start=$SECONDS

# Collect the design files, defines, plusargs (+seed=N, +trials=N and so on) and scenarios (a to d)
mapfile -t design_files < <(python3 -c "
import json, sys
for f in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + f[3:] if f.startswith('rtl/') else f)
" "$design" "$rtl_dir")
mapfile -t defines < <(python3 -c "import json,sys; print('\n'.join('-D' + d for d in (json.load(open(sys.argv[1])).get('defines') or [])))" "$design")
plusargs=()
scenarios=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    a|b|c|d) scenarios+=("$argument") ;;
    *) echo "reset_skew: unknown argument $argument"; exit 2 ;;
  esac
done
[ ${#scenarios[@]} -gt 0 ] || scenarios=(a b c d)
package=${design_files[0]}

models=(
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
)
for file in "${models[@]}" "${design_files[@]}" tb/reset_skew_cells.sv tb/cte_reset_skew_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "reset_skew: FAIL (missing $file)"
    echo "RESET FAIL"
    exit 1
  fi
done

# Elaborate with Yosys and give the skew models to every flop with an asynchronous reset or load and to
# the flops without reset at the SRAM inputs
# Icarus cannot read the RTL, so the design is simulated as Yosys elaborates it. dffunmap turns the
# enables into multiplexers, which leaves $adff and $aldff as the only asynchronous flop types.
echo "reset_skew: elaborating ${#design_files[@]} design files from $rtl_dir"
cat > "$work/cells.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib $work/cells.v
  read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  read_slang --ignore-assertions ${defines[*]} ${design_files[*]} --top cte_top
  hierarchy -top cte_top
  proc
  bwmuxmap
  opt_clean
  dffunmap
  select -assert-none t:\$dffsr t:\$dffsre t:\$adffe t:\$aldffe t:\$adlatch t:\$dlatchsr t:\$sr t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR*_ t:\$_ALDFF*_ t:\$_DLATCH*_ t:\$_SR_*_
  select -set macro_cone t:RM_IHPSG13_1P_* %ci*:-\$dff,\$adff,\$aldff
  select -assert-none @macro_cone %ci1 t:\$adff t:\$aldff %u %i
  select -set macro_inputs @macro_cone %ci1:+\$dff[Q] t:\$dff %i
  chtype -set reset_skew_dff @macro_inputs
  rename -wire t:\$adff t:\$aldff
  chtype -map \$adff reset_skew_adff
  chtype -map \$aldff reset_skew_aldff
  tee -q -o $work/skew_cells.txt select -count t:reset_skew_adff t:reset_skew_aldff
  tee -q -o $work/input_cells.txt select -count t:reset_skew_dff
  write_verilog -noattr $work/cte_top_skew.v" > /dev/null 2>&1 || {
  tail -20 "$work/yosys.log"
  echo "reset_skew: FAIL (Yosys cannot elaborate the design)"
  echo "RESET FAIL"
  exit 1
}
flops=$(grep -o '[0-9]\+' "$work/skew_cells.txt" | head -1)
bits=$(grep -A6 -E '^\s*reset_skew_a(l)?dff' "$work/cte_top_skew.v" | grep -o "WIDTH(32'd[0-9]*" | awk -F"'d" '{s += $2} END {print s + 0}')
if [ "${flops:-0}" -eq 0 ]; then
  echo "reset_skew: FAIL (no flop with an asynchronous reset found)"
  echo "RESET FAIL"
  exit 1
fi
echo "reset_skew: $flops flops ($bits bits) with an asynchronous reset get the skew model"

# Check that the SRAM input flops were found
input_flops=$(grep -o '[0-9]\+' "$work/input_cells.txt" | head -1)
if [ "${input_flops:-0}" -eq 0 ]; then
  echo "reset_skew: FAIL (no flop without reset found at the SRAM inputs)"
  echo "RESET FAIL"
  exit 1
fi
echo "reset_skew: $input_flops flops without reset at the SRAM inputs mix old and new inputs at a reset edge"

# Compile
echo '`timescale 1ns / 1ps' > "$work/timescale.v"
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s cte_reset_skew_tb -o "$work/reset_skew.vvp" \
    "$work/timescale.v" "$package" "$work/cte_top_skew.v" tb/reset_skew_cells.sv tb/cte_reset_skew_tb.sv \
    "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  echo "reset_skew: FAIL (compile)"
  echo "RESET FAIL"
  exit 1
fi

# Simulate the scenarios side by side, each within its time limit
jobs=${SKEW_JOBS:-4}
time_limit=${SKEW_TIME_LIMIT:-900}
echo "reset_skew: simulating scenarios ${scenarios[*]}, $jobs at a time (${plusargs[*]:-default trials})"
for scenario in "${scenarios[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  rm -f "$work/$scenario.log"
  (
    timeout "$time_limit" vvp -n "$work/reset_skew.vvp" +scenario="$scenario" "${plusargs[@]}" 2>&1 \
      | tee "$work/$scenario.log" | sed -u "s/^/[$scenario] /"
  ) &
done
wait

# Judge each scenario by its own verdict line
echo "reset_skew: results after $((SECONDS - start)) s"
failed=0
for scenario in "${scenarios[@]}"; do
  log=$work/$scenario.log
  grep -h '^SUMMARY' "$log" || echo "SUMMARY $scenario: no summary (timeout or crash, see $log)"
  if [ "$(grep -c '^RESET PASS$' "$log")" -ne 1 ] || grep -q 'RESET FAIL' "$log"; then
    failed=1
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "RESET PASS"
  exit 0
fi
echo "RESET FAIL"
exit 1
