#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench entry
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN:-designs/base.json}
period_ns=${PERIOD_NS:-8.51}
work=${BENCH_WORK:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Read the file list, defines and bench entries from the design file
mapfile -t rtl_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
mapfile -t defines < <(python3 -c "import json,sys; print('\n'.join('+define+' + d for d in (json.load(open(sys.argv[1])).get('defines') or [])))" "$design")
mapfile -t entries < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if [ $# -gt 0 ]; then
  entries=("$@")
fi
for file in "${rtl_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: $file is missing"
    exit 1
  fi
done

# Model the clock gate cell, because the kit's model uses a primitive that Verilator does not read
cat > "$work/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build
echo "run_bench: building $design"
start=$(date +%s)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL "${defines[@]}" --top-module cte_tb -Itb -Mdir "$work/obj" -o Vcte_tb \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$work/sg13g2_slgcp_1.v" "${rtl_files[@]}" tb/cte_tb.sv > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "run_bench: build failed, see $work/build.log"
  exit 1
}
echo "run_bench: built in $(( $(date +%s) - start )) s"

# Run every entry
failed=0
total_start=$(date +%s.%N)
for entry in "${entries[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$work/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/Vcte_tb" $entry +period_ns="$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # Verilator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    failed=$(( failed + 1 ))
  fi
  printf '%-32s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'ERROR' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'run_bench: %d of %d runs failed, %.1f s in all\n' "$failed" "${#entries[@]}" \
  "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ "$failed" -eq 0 ]
