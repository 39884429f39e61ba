# Templemore-CTE repair of the last violations on the routed database (ECO)
#
# Runs in a session of its own on the route stage's routed database
# (5_2_route.odb, before the fill cells), after the routed repair of
# route_repair.tcl. That repair estimates the nets that it changes from
# placement, and routing them can undo it: in run 010 the base's second round
# met setup at +0.123 ns on its estimate, and the rerouted net
# u_regfile/_1188_ (a sg13g2_nand3_1 driving one pin 253 um away across an
# SRAM) went round the macro, took 212 fF and ended at -0.511 ns. Here every
# net keeps its extracted wire, so the repair sees such detours; only the
# few nets that it changes are estimated and routed again, and each round is
# extracted and judged again.
#
# Writes 5_4_eco_N.odb after each round and 5_route.odb with the fill cells;
# its figures go to 5_4_eco_summary.txt.

source [file join [file dirname [info script]] cte_util.tcl]
source [file join [file dirname [info script]] cte_pnr.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::cte_eco_summary 5_4_eco_summary.txt
file delete [file join $::env(REPORTS_DIR) $::cte_eco_summary]
set ::cte_eco_scripts [file dirname [file normalize [info script]]]

proc cte_eco_note {line} {
  puts "Route ECO: $line"
  set report [open [file join $::env(REPORTS_DIR) $::cte_eco_summary] a]
  puts $report $line
  close $report
}

proc cte_eco_electrical {} {
  foreach kind {slew capacitance} {
    cte_eco_note [format "%-11s violations %d" $kind [sta::max_${kind}_violation_count]]
  }
}

# Extract a written database in a process of its own (extract_corners.tcl,
# as in the routed repair: extraction in this session would drop the router's
# patches), then read its parasitics at each corner
proc cte_eco_parasitics {prefix odb} {
  set base [file join $::env(RESULTS_DIR) $prefix]
  set log [file join $::env(LOG_DIR) ${prefix}_extract.log]
  foreach corner $::env(CORNERS) {
    file delete ${base}_${corner}.spef
  }
  set ::env(CTE_EXTRACT_ODB) $odb
  set ::env(CTE_EXTRACT_PREFIX) $base
  set start [clock seconds]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::cte_eco_scripts extract_corners.tcl] >& $log
  cte_eco_note "[file tail $odb] extracted in [expr {[clock seconds] - $start}] s"
  # The placement estimate serves the nets that the next repair changes
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    if {![file exists ${base}_${corner}.spef]} {
      error "extraction wrote no ${base}_${corner}.spef, see $log"
    }
    read_spef -corner $corner ${base}_${corner}.spef
  }
}

# True while the extracted timing or the electrical limits miss
proc cte_eco_needed {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0.0} {
        return 1
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Cell, master and origin of every instance, to find what the repair changed
proc cte_eco_cells {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# The detailed router's arguments, as the flow's detailed routing gives them
set router_args ""
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args OR_SEED -or_seed 1
append_env_var router_args OR_K -or_k 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var router_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set ::cte_router_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1] $router_args]

# The router's last pass must leave no violation
proc cte_eco_router_clean {} {
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  if {![file exists $report]} {
    error "the router wrote no $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type:} $text]
  if {$count} {
    error "the route ECO's detailed routing left $count violations, see $report"
  }
}

# One round: repair on the extracted wires, legalize, drop the wires of every
# net whose pins were added, changed or moved, and route those again
proc cte_eco_round {round} {
  set block [ord::get_db_block]
  set before [cte_eco_cells]
  global_route -start_incremental
  repair_design -slew_margin [cte_env CTE_ECO_SLEW_MARGIN 0] \
    -cap_margin [cte_env CTE_ECO_CAP_MARGIN 0] -verbose
  # No buffer is removed, as in the routed repair (a removed buffer crashed
  # the router's update there)
  repair_timing -setup -setup_margin [cte_env CTE_ECO_SETUP_MARGIN 0.0] \
    -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin [cte_env CTE_ECO_HOLD_MARGIN 0.0] -verbose
  detailed_placement
  check_placement -verbose

  set after [cte_eco_cells]
  set nets [dict create]
  set changed 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  cte_eco_note "round $round: cells added, resized or moved $changed; wires dropped on $destroyed nets"
  if {!$changed} {
    return 0
  }
  set congestion [file join $::env(REPORTS_DIR) congestion_route_eco.rpt]
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflows after the route ECO, see $congestion"
  }
  set start [clock seconds]
  detailed_route {*}$::cte_router_args
  cte_eco_router_clean
  set antenna 0
  while {[check_antennas] && $antenna < [cte_env CTE_ECO_ANTENNA_ROUNDS 4]} {
    repair_antennas
    detailed_route {*}$::cte_router_args
    cte_eco_router_clean
    incr antenna
  }
  cte_eco_note "round $round: routed in [expr {[clock seconds] - $start}] s, antenna rounds $antenna"
  return $changed
}

# Judge against the functional mode as sign-off constrains it, with the test
# controls held, as the routed repair does
set ::clock_tree_built 1
set ::env(CTE_FLOW_SDC) 0
read_sdc $::env(CTE_SDC_FILE)
set_propagated_clock [all_clocks]

cte_eco_parasitics 5_4_eco_0 [file join $::env(RESULTS_DIR) 5_2_route.odb]
cte_timing_summary "the routed repair, extracted" $::cte_eco_summary
cte_eco_electrical
set rounds [cte_env CTE_ECO_ROUNDS 0]
for {set round 1} {$round <= $rounds} {incr round} {
  if {![cte_eco_needed]} {
    cte_eco_note "round $round: nothing to repair"
    break
  }
  if {![cte_eco_round $round]} {
    break
  }
  set odb [file join $::env(RESULTS_DIR) 5_4_eco_${round}.odb]
  write_db $odb
  cte_eco_parasitics 5_4_eco_$round $odb
  cte_timing_summary "route ECO round $round and its routing, extracted" $::cte_eco_summary
  cte_eco_electrical
}
if {[check_antennas]} {
  error "antenna violations remain after the route ECO"
}
if {![design_is_routed]} {
  error "the route ECO left unrouted nets"
}

# Fill as the flow's fill step does, and hand the database to the finish
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
