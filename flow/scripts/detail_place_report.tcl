# Templemore-CTE report after detailed placement

source [file join [file dirname [info script]] cte_util.tcl]

# Check every supply pin against the grid now that the cells sit in rows
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_placed_$net.rpt} message]} {
    error "power grid of $net: $message"
  }
}

# Summarize and check the constraints
cte_place_summary "detailed placement" 3_5_place_dp_summary.txt
cte_check_constraints "detailed placement"
