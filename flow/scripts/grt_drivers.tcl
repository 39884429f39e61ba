# Templemore-CTE stronger drivers on the global routes
#
# Runs in a session of its own after global_route_repair.tcl. On each path
# that the repair leaves under CTE_GRT_DRIVER_MARGIN (ns, slow corner), an
# output pin whose slew passes CTE_GRT_DRIVER_SLEW (ns) gets a stronger
# driver, by the route ECO's rule: a buffer or inverter takes twice its size,
# at least the size of CTE_GRT_DRIVER_BUFFER and at most 16; any other driver
# gets a CTE_GRT_DRIVER_BUFFER beside its output pin, driving its whole net.
#
# Why: the repair at global routing sizes on the global routes' estimate,
# and a weak driver on a long net gains much of its load on the routed
# wires. In run 019's base, an sg13g2_nand2b_1 in the register file's table
# read drove 0.189 pF at 1.77 ns of slew on the global routes, on a path at
# -0.092 ns after the repair; routed, it drove 0.278 pF at 2.59 ns and the
# path read -1.683 ns, which cost the route stage a repair round.
#
# The buffers go in by database edits (buffer_net.tcl), and no resizer
# command follows the swaps: replace_cell leaves the parasitics of its nets
# invalid, and a resizer command after it stopped with EST-0104 (inconsistent
# parasitics state) in the clock-driver step's first form.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cte_util.tcl]
source [file join [file dirname [info script]] cte_pnr.tcl]
source [file join [file dirname [info script]] buffer_net.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
set summary 5_1_grt_drivers.txt
foreach name {CTE_GRT_DRIVER_MARGIN CTE_GRT_DRIVER_SLEW CTE_GRT_DRIVER_BUFFER} {
  if {[cte_env $name ""] eq ""} {
    error "$name is not set"
  }
}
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
    error "global routing overflows after the $name changes, see $congestion"
  }
  estimate_parasitics -global_routing
}

# Output pins over the slew limit on the paths under the margin, as a dict
# of pin name to the reason
proc cte_grt_slow_drivers {margin slew_limit} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set slew [get_property $pin slew_max]
      set name [get_full_name $pin]
      if {$slew > $slew_limit && ![dict exists $drivers $name]} {
        dict set drivers $name [format "slew %.3f ns on a path at %.3f ns" $slew $slack]
      }
    }
  }
  return $drivers
}

proc cte_grt_strengthen {margin slew_limit buffer_cell summary} {
  set lines {}
  set size [lindex [split $buffer_cell _] end]
  set swaps {}
  set inserts {}
  dict for {name reason} [cte_grt_slow_drivers $margin $slew_limit] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive]} {
      set new [expr {min(16, max($size, 2 * $drive))}]
      if {$new <= $drive} {
        lappend lines "  $name ($master, $reason) kept: no larger size"
      } else {
        lappend swaps [$inst getName] sg13g2_${kind}_$new
        lappend lines "  $name ($master, $reason): now sg13g2_${kind}_$new"
      }
    } else {
      lappend inserts $name
      lappend lines "  $name ($master, $reason): $buffer_cell cte_grt_buffer_[llength $inserts] on its net"
    }
  }
  global_route -start_incremental
  set index 0
  foreach name $inserts {
    incr index
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [cte_centre $iterm] x y
    cte_buffer_net $iterm $buffer_cell cte_grt_buffer_$index cte_grt_net_$index $x $y
  }
  foreach {inst master} $swaps {
    replace_cell [get_cells $inst] $master
  }
  if {[llength $inserts] || [llength $swaps]} {
    cte_route_changes drivers
  } else {
    global_route -end_incremental
  }
  set report [open [file join $::env(REPORTS_DIR) $summary] w]
  puts $report [format "Drivers over %.3f ns at slow on paths under %.3f ns, on the global routes:\
 %d buffers or inverters made stronger, %d %s added" $slew_limit $margin \
    [expr {[llength $swaps] / 2}] [llength $inserts] $buffer_cell]
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts [format "Drivers: %d swapped, %d buffered" [expr {[llength $swaps] / 2}] [llength $inserts]]
}

estimate_parasitics -global_routing
cte_grt_strengthen [cte_env CTE_GRT_DRIVER_MARGIN ""] [cte_env CTE_GRT_DRIVER_SLEW ""] \
  [cte_env CTE_GRT_DRIVER_BUFFER ""] $summary
cte_timing_summary "the stronger drivers at global routing" 5_1_grt_summary.txt
# What stays over the limit on the paths under the margin
set left [cte_grt_slow_drivers [cte_env CTE_GRT_DRIVER_MARGIN ""] [cte_env CTE_GRT_DRIVER_SLEW ""]]
set report [open [file join $::env(REPORTS_DIR) $summary] a]
puts $report "Left over the limit after the changes: [dict size $left]"
dict for {name reason} $left {
  puts $report "  $name ($reason)"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
