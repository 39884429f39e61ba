# Templemore-CTE repair on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cte_util.tcl]
source [file join [file dirname [info script]] cte_pnr.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc

# This runs in a session of its own, since repair_timing in
# POST_GLOBAL_ROUTE_TCL stops with EST-0104 after the antenna repair.
set summary 5_1_grt_summary.txt
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] pre_global_route.tcl]

# Legalize and route the changes on the same layers, and stop on any overflow
proc cte_route_changes {name} {
  set congestion [file join $::env(REPORTS_DIR) congestion_post_$name.rpt]
  file delete $congestion
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflows after the $name repair, see $congestion"
  }
  estimate_parasitics -global_routing
}

# Repair slew, capacitance and setup on the routes. The nets' routed lengths
# can exceed their placement estimates by far: in run 008 one sg13g2_nand3_1
# of the register file's read multiplexer drove 326 fF at a slew of 4.4 ns
# here, which no stage before the routed database repaired. The margins leave
# room for the difference between global routes and extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(CTE_GRT_SLEW_MARGIN) -cap_margin $::env(CTE_GRT_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CTE_GRT_SETUP_MARGIN) -max_passes $::env(CTE_GRT_SETUP_PASSES) \
  -repair_tns 100 -skip_last_gasp -verbose
cte_route_changes setup
cte_timing_summary "slew, capacitance and setup repair at global routing" $summary

# Repair hold at both corners with the routed parasitics
global_route -start_incremental
repair_timing -hold -hold_margin $::env(CTE_GRT_HOLD_MARGIN) -allow_setup_violations -verbose
cte_route_changes hold

# Time again and write the database back
cte_timing_summary "hold repair at global routing" $summary
report_check_types -max_slew -max_capacitance -max_fanout
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
# Mark the database as repaired, so that CTE_GRT_RESUME=1 refuses it
close [open [file join $::env(RESULTS_DIR) 5_1_grt_repaired] w]
