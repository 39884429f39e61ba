#!/usr/bin/env bash
# The floorplan check must fail on a placed design with one SRAM turned away from its band
set -euo pipefail

revision=${REVISION:-base}
results=build/flow/results/ihp-sg13g2/cte/$revision
run="make --no-print-directory REVISION=$revision"

# Write the broken database, then check it
$run cte-run SCRIPT=scripts/floorplan_fault.tcl STEM=3_9_floorplan_fault
if CHECK_ODB=$PWD/$results/3_3_place_fault.odb $run cte-run SCRIPT=scripts/check_floorplan.tcl STEM=3_9_check_floorplan_fault \
    > build/flow/check_floorplan_fault.log 2>&1; then
  tail -30 build/flow/check_floorplan_fault.log
  echo "check_floorplan_fault: the check passed a flipped SRAM"
  exit 1
fi
if ! grep -q "FAIL  .*SRAM" build/flow/check_floorplan_fault.log; then
  tail -30 build/flow/check_floorplan_fault.log
  echo "check_floorplan_fault: the check failed, but not on the SRAM rule"
  exit 1
fi
grep "FAIL" build/flow/check_floorplan_fault.log
echo "check_floorplan_fault: the check failed on the flipped SRAM, as it must"
