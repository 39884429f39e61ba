#!/usr/bin/env bash
# Check the geometry unit alone against the specification's interpolation
# (tb/cte_geometry_tb.sv). With GEOMETRY_FAULT=1 it checks a copy whose volume
# step is multiplied by the fraction instead of the fraction less 512, and
# must then fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${GEOMETRY_WORK:-build/geometry}
mkdir -p "$work"
geometry=rtl/cte_geometry.sv
if [ "${GEOMETRY_FAULT:-0}" = 1 ]; then
  work=$work/fault
  mkdir -p "$work"
  sed 's/\.narrow_factor(\$signed({unburned_stage\[9\], volume_fraction}))/.narrow_factor($signed({1'"'"'b0, volume_fraction}))/' \
    rtl/cte_geometry.sv > "$work/cte_geometry.sv"
  if cmp -s rtl/cte_geometry.sv "$work/cte_geometry.sv"; then
    echo "geometry_check: the fault was not applied"
    exit 1
  fi
  geometry=$work/cte_geometry.sv
fi

# The clock gate passes the clock, since the unit's enable is held high
cat > "$work/cte_clock_gate.sv" <<'EOT'
module cte_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
EOT

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cte_geometry_tb \
  -Mdir "$work/obj" -o cte_geometry_sim tb/cte_geometry_tb.sv "$work/cte_clock_gate.sv" \
  rtl/cte_carry_save.sv "$geometry" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/cte_geometry_sim" > "$work/run.log" 2>&1 || true
verdict=$(grep -E "^GEOMETRY (PASS|FAIL)" "$work/run.log" || true)
if [ -z "$verdict" ]; then
  tail -20 "$work/run.log"
  echo "geometry_check: the simulation printed no verdict"
  exit 1
fi
grep -E "dV|invV" "$work/run.log" | head -5 || true
echo "$verdict"
if [ "${GEOMETRY_FAULT:-0}" = 1 ]; then
  case $verdict in
    "GEOMETRY FAIL"*) echo "geometry_check: the check failed on the faulty copy, as it must" ;;
    *) echo "geometry_check: the check passed the faulty copy"; exit 1 ;;
  esac
else
  case $verdict in
    "GEOMETRY PASS"*) ;;
    *) exit 1 ;;
  esac
fi
