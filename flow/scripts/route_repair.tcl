# Templemore-CTE repair on the routed database, in the detailed router's session
#
# This runs as POST_DETAIL_ROUTE_TCL, after the router's first run. The router
# keeps its state in this session, so the repair's changes are routed
# incrementally, as after an antenna repair. Routed wires read back in a new
# session are not taken up that way (run 007). The flow's own antenna rounds
# are off (SKIP_ANTENNA_REPAIR_POST_DRT): they run here, after the repair, so
# that the repair's wires are checked as well and no round is spent twice.
#
# Parasitics come from each written copy of the database, extracted in a
# process of its own (cte_extract_copy): extraction in this session drops the
# router's patches, which run 009's final layout lost so.

#
# Taken up in a session of its own (make route-resume, CTE_ROUTE_RESUME=N),
# it loads the database that a stopped route stage saved after round N (0:
# as routed, before any repair), runs the rounds left, N + 1 up to
# CTE_ROUTE_REPAIR_ROUNDS, and writes the stage's 5_2_route.odb. The router
# then routes the changed nets of a reloaded database, as the route ECO does.

source [file join [file dirname [info script]] cte_util.tcl]
source [file join [file dirname [info script]] cte_pnr.tcl]

set ::cte_repair_summary 5_2_repair_summary.txt
set ::cte_route_resume [cte_env CTE_ROUTE_RESUME ""]
if {$::cte_route_resume eq ""} {
  file delete [file join $::env(REPORTS_DIR) $::cte_repair_summary]
} else {
  if {![string is integer -strict $::cte_route_resume] || $::cte_route_resume < 0} {
    error "CTE_ROUTE_RESUME must be a round number, not '$::cte_route_resume'"
  }
  set ::cte_resume_odb [expr {$::cte_route_resume == 0 ? "5_2_0_route_unrepaired.odb" \
    : "5_2_${::cte_route_resume}_route_repaired.odb"}]
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::cte_resume_odb 5_1_grt.sdc
  # The router's arguments as the flow's detailed routing step gives them
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append additional_args " -verbose 1"
  set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args -drc_report_iter_step 5]
}

# Extract a database that this session has written, in a process of its own
# (extract_corners.tcl), and read its parasitics at each corner
set ::cte_route_scripts [file dirname [file normalize [info script]]]
proc cte_extract_copy {prefix odb} {
  set base [file join $::env(RESULTS_DIR) $prefix]
  set log [file join $::env(LOG_DIR) ${prefix}_extract.log]
  foreach corner $::env(CORNERS) {
    file delete ${base}_${corner}.spef
  }
  set ::env(CTE_EXTRACT_ODB) $odb
  set ::env(CTE_EXTRACT_PREFIX) $base
  set start [clock seconds]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::cte_route_scripts extract_corners.tcl] >& $log
  puts "Route repair: [file tail $odb] extracted in a process of its own in [expr {[clock seconds] - $start}] s, log $log"
  foreach corner $::env(CORNERS) {
    if {![file exists ${base}_${corner}.spef]} {
      error "extraction wrote no ${base}_${corner}.spef, see $log"
    }
    read_spef -corner $corner ${base}_${corner}.spef
  }
}

proc cte_repair_note {line} {
  puts "Route repair: $line"
  set report [open [file join $::env(REPORTS_DIR) $::cte_repair_summary] a]
  puts $report $line
  close $report
}

proc cte_electrical_note {} {
  foreach kind {slew capacitance} {
    cte_repair_note [format "%-11s violations %d" $kind [sta::max_${kind}_violation_count]]
  }
}

# Cell, master and origin of every instance, to find what the repair changed
proc cte_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Mend the hold misses that repair_timing leaves (RSZ-0064) with delay cells
# in front of the capturing pin, one more a round, where the pin has setup
# slack to give at every corner. The cells are placed on the pin and
# legalized with the rest of the repair.
proc cte_mend_hold {margin rounds cell_name setup_reserve} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set inserted 0
  set skipped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [dict create]
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                      -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {[sta::sta_to_db_pin $end] eq "NULL"} {
          dict set skipped $name "not a cell pin"
          continue
        }
        dict set pins $name $end
      }
    }
    set round_count 0
    dict for {name pin} $pins {
      set setup [get_property $pin slack_max]
      if {$setup < $setup_reserve} {
        dict set skipped $name [format "setup slack %.3f ns" $setup]
        continue
      }
      dict unset skipped $name
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      lassign [cte_centre $iterm] x y
      set buffer [odb::dbInst_create $block $master cte_hold_mend_$inserted]
      $buffer setLocation [cte_dbu $x] [cte_dbu $y]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block cte_hold_mend_net_$inserted]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm X] connect $new_net
      incr inserted
      incr round_count
    }
    puts "Hold mend: round $round, [dict size $pins] endpoints under $margin ns, $round_count $cell_name inserted"
    if {!$round_count} {
      break
    }
  }
  global_connect
  dict for {name reason} $skipped {
    puts "Hold mend: $name left ($reason)"
  }
  return $inserted
}

# Antenna rounds: check, repair and route again, at most the given number
proc cte_antenna_rounds {limit} {
  set rounds 0
  while {[check_antennas] && $rounds < $limit} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
  cte_repair_note "antenna rounds $rounds (at most $limit)"
}

set block [ord::get_db_block]
# Hooks are sourced inside a procedure: what the procedures share is global
set ::antenna_limit [cte_env CTE_ROUTE_ANTENNA_ROUNDS 4]

if {![cte_env CTE_ROUTE_REPAIR 0]} {
  puts "Route repair: off (CTE_ROUTE_REPAIR)"
  cte_antenna_rounds $::antenna_limit
  return
}

# Repair against the flow's constraints, as the repairs before and the route
# ECO after it do: the functional mode with the test controls free, so that
# the shift mode's paths are repaired too. The test controls themselves are
# bounded by the shift period there. Judged in the functional mode alone,
# with the test controls held, run 021's base met setup after round 1, and
# the same database read -0.315 ns with the test controls free, on the shift
# mode's reset bypass from rst_n to the flops' reset pins, under the 8.5 ns
# bound of both modes (scripts/worst_paths.tcl).
set ::clock_tree_built 1
set ::env(CTE_FLOW_SDC) 1
read_sdc $::env(CTE_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires from a written copy. The placement estimate
# stays the source for every net that the repair changes: without one, the
# repair saw its new nets without wires (EST-0027 in run 009), met setup at
# +0.053 ns and lost 0.19 ns once they were routed. The global routes can't
# serve here: on the routed block, the resizer's trees from them stop on nets
# whose routes miss a pin (RSZ-0074 in run 010's first try, as in run 007).
proc cte_routed_parasitics {prefix odb} {
  write_db $odb
  estimate_parasitics -placement
  cte_extract_copy $prefix $odb
}

# True while the extracted timing or the electrical limits miss
proc cte_repair_needed {} {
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

# One round: repair on the extracted wires, legalize, drop the wires of every
# net whose pins were added, changed or moved, and route them again
proc cte_repair_round {round} {
  set block [ord::get_db_block]
  set before [cte_cell_state]
  global_route -start_incremental

  # Slew and capacitance first, then setup, then hold with setup kept. The
  # margins cover what routing adds to the estimates: run 009's routed
  # changes lengthened nets by up to 60 % over the limits. The flow erases
  # other stages' settings before routing, so they have names of their own.
  repair_design -slew_margin [cte_env CTE_ROUTE_SLEW_MARGIN 0] \
    -cap_margin [cte_env CTE_ROUTE_CAP_MARGIN 0] -verbose
  # No buffer is removed: the router's pin access keeps the cells it has
  # seen, and a removed buffer crashed its update in global_route
  # -end_incremental (signal 11 in run 010's second base try, after
  # "Removed 1 buffers").
  repair_timing -setup -setup_margin [cte_env CTE_ROUTE_SETUP_MARGIN 0.0] \
    -repair_tns [cte_env CTE_ROUTE_TNS_END_PERCENT 100] -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin [cte_env CTE_ROUTE_HOLD_MARGIN 0.05] -verbose
  # The hold repair stops on scan hops into the SRAM input registers, whose
  # clocks arrive late (run 009: -0.33 ns at the fast corner on the global
  # routes, RSZ-0064), so delay cells go in front of those pins. On run 009's
  # global routes, 67 sg13g2_dlygate4sd3_1 in two rounds met a 0.05 ns margin
  # at both corners and left setup as it was.
  set mended [cte_mend_hold [cte_env CTE_ROUTE_HOLD_MARGIN 0.05] 4 sg13g2_dlygate4sd3_1 1.5]
  cte_repair_note "round $round: delay cells added where the hold repair stopped: $mended"

  detailed_placement
  check_placement -verbose
  set after [cte_cell_state]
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
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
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
  cte_repair_note "round $round: cells added, resized or moved $changed, removed $removed; wires dropped on $destroyed nets"

  set congestion [file join $::env(REPORTS_DIR) congestion_route_repair.rpt]
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflows after the route repair, see $congestion"
  }

  # Route the changes. The antennas are repaired once, after the last round
  # (below): each antenna round routes again, and run 019's base spent about
  # an hour on a repair round's routing and its antenna rounds, which a
  # further round then changed again.
  detailed_route {*}$::all_args
}

# Keep the database as routed, before the repair, then repair in rounds until
# the extracted timing and the limits are met or the rounds run out
set rounds [cte_env CTE_ROUTE_REPAIR_ROUNDS 2]
if {$::cte_route_resume eq ""} {
  set first 1
  cte_routed_parasitics 5_2_0_routed [file join $::env(RESULTS_DIR) 5_2_0_route_unrepaired.odb]
  cte_timing_summary "detailed routing, extracted" $::cte_repair_summary
} else {
  set first [expr {$::cte_route_resume + 1}]
  cte_repair_note "taken up in a session of its own from $::cte_resume_odb, rounds $first to $rounds"
  estimate_parasitics -placement
  cte_extract_copy 5_2_${::cte_route_resume}_resumed [file join $::env(RESULTS_DIR) $::cte_resume_odb]
  cte_timing_summary "$::cte_resume_odb read back, extracted" $::cte_repair_summary
}
cte_electrical_note
for {set round $first} {$round <= $rounds} {incr round} {
  if {![cte_repair_needed]} {
    cte_repair_note "round $round: nothing to repair"
    break
  }
  cte_repair_round $round
  cte_routed_parasitics 5_2_${round}_repaired [file join $::env(RESULTS_DIR) 5_2_${round}_route_repaired.odb]
  cte_timing_summary "route repair round $round and its routing, extracted" $::cte_repair_summary
  cte_electrical_note
}
# The antennas of the router's first run and of every round's routing. The
# diodes' wires are extracted and timed in the route ECO, which repairs
# what they change.
cte_antenna_rounds $::antenna_limit

# Taken up: close as the flow's detailed routing step does
if {$::cte_route_resume ne ""} {
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
}
