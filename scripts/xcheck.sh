#!/usr/bin/env bash
# Four-state check of the control outputs after reset (Icarus Verilog)
#
# Usage: scripts/xcheck.sh [-DNAME ...] [extra design files ...]
# RTL_DIR replaces rtl/ in the design's file list. XCHECK_SOURCE=rtl or yosys forces one of the two ways
# of reading the design described below.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN:-designs/base.json}
rtl_dir=${RTL_DIR:-rtl}
source_mode=${XCHECK_SOURCE:-auto}
work=build/bench/xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# Collect the design files and defines
mapfile -t design_files < <(python3 -c "
import json, sys
for f in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + f[3:] if f.startswith('rtl/') else f)
" "$design" "$rtl_dir")
mapfile -t defines < <(python3 -c "import json,sys; print('\n'.join('-D' + d for d in (json.load(open(sys.argv[1])).get('defines') or [])))" "$design")
for argument in "$@"; do
  case "$argument" in
    -D*) defines+=("$argument") ;;
    *) design_files+=("$argument") ;;
  esac
done
package=${design_files[0]}

models=(
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
)
echo '`timescale 1ns / 1ps' > "$work/timescale.v"

compile() {
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${defines[@]}" -s cte_xcheck_tb -o "$work/xcheck.vvp" \
    "$work/timescale.v" "$@" tb/cte_xcheck_tb.sv "${models[@]}" > "$work/compile.log" 2>&1
}

# Compile the RTL as written
compiled=no
if [ "$source_mode" != yosys ]; then
  echo "xcheck: compiling ${#design_files[@]} design files"
  if compile "${design_files[@]}"; then
    compiled=rtl
  else
    grep -m 8 ': error' "$work/compile.log" || true
    if [ "$source_mode" = rtl ]; then
      echo "xcheck: FAIL (Icarus cannot compile the RTL)"
      exit 1
    fi
  fi
fi

# Otherwise elaborate it with Yosys into plain Verilog, keeping the kit cells and macros as instances
# The elaborated form puts every condition into a multiplexer, so its X propagation is more pessimistic
# than the RTL's.
if [ "$compiled" = no ]; then
  echo "xcheck: note: simulating the design as elaborated by Yosys, because Icarus cannot read the RTL"
  cat > "$work/cells.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF
  slang_defines=()
  for define in "${defines[@]}"; do
    slang_defines+=("$define")
  done
  yosys -q -l "$work/yosys.log" -p "
    read_verilog -lib $work/cells.v
    read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    read_slang --ignore-assertions ${slang_defines[*]} ${design_files[*]} --top cte_top
    hierarchy -top cte_top
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $work/cte_top_elaborated.v" > /dev/null 2>&1 || {
    tail -20 "$work/yosys.log"
    echo "xcheck: FAIL (Yosys cannot elaborate the design)"
    exit 1
  }
  if ! compile "$package" "$work/cte_top_elaborated.v"; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -20
    echo "xcheck: FAIL (compile)"
    exit 1
  fi
  compiled=yosys
fi

# Simulate
echo "xcheck: simulating ($compiled)"
vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if [ "$(grep -c '^XCHECK PASS$' "$work/sim.log")" -eq 1 ] && ! grep -q 'XCHECK FAIL' "$work/sim.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL"
exit 1
