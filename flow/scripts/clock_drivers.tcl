# Templemore-CTE clock drivers on the global routes
#
# Runs in a session of its own before global_route_repair.tcl: replace_cell
# leaves the parasitics of the nets it touches invalid, and a repair in the
# same session then stopped with EST-0104 (inconsistent parasitics state),
# even after those nets were routed and estimated again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cte_util.tcl]
source [file join [file dirname [info script]] cte_pnr.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
set summary 5_1_clock_drivers.txt
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] pre_global_route.tcl]

# Legalize and route the swaps on the same layers, and stop on any overflow
proc cte_route_changes {name} {
  set congestion [file join $::env(REPORTS_DIR) congestion_post_$name.rpt]
  file delete $congestion
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflows after the $name swaps, see $congestion"
  }
  estimate_parasitics -global_routing
}

# Clock-tree buffers whose net reaches a pin over CTE_GRT_CLOCK_SLEW (ns, at
# the slow corner) get the next drive strength, before the data repairs, so
# that these see the clock arrivals that the layout keeps. The tree builder
# makes the top of each tree and of each gated subtree of its root buffer
# (CTE_CTS_ROOT_BUFFER), which is sg13g2_buf_4 in the diesel revision. In
# run 019's diesel, one such buffer drove 0.414 pF on the global routes at
# 0.616 ns of slew, and the flops behind it were clocked up to 1.5 ns after
# their neighbours: hold missed by 0.954 ns on a scan hop into them, and the
# hold repair's delay cells took a setup path into the same flop to
# -1.048 ns. That buffer read 0.675 ns still as sg13g2_buf_16 in the first
# run of this step: its net of 0.414 pF is about 2 mm of Metal4 and Metal5
# (1.2 kOhm), and its slew comes from the wire. A buffer over the limit that
# has no larger size is therefore split: its sinks are halved at the median
# along the wider side of their extent, a copy of the buffer on the same
# input drives the second half, and each buffer stands at the centre of its
# half, so that each drives about half the wire. The next pass judges the
# net above, which has gained a pin.
proc cte_clock_driver_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [cte_sta_pin $iterm]
      if {$pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

set ::cte_clock_splits 0
proc cte_split_clock_buffer {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set out [$inst findITerm X]
  set net [$out getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [cte_centre $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2 || [$input getNet] eq "NULL"} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set index $::cte_clock_splits
  while {[$block findInst cte_clock_split_$index] ne "NULL" || [$block findNet cte_clock_split_net_$index] ne "NULL"} {
    incr index
  }
  set name cte_clock_split_$index
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set new_net [odb::dbNet_create $block cte_clock_split_net_$index]
  $new_net setSigType CLOCK
  foreach sink $second {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm X] connect $new_net
  foreach {buffer group} [list $inst $first $clone $second] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $buffer setLocation [cte_dbu $x] [cte_dbu $y]
    $buffer setPlacementStatus PLACED
  }
  return $name
}

# A buffer over the limit at its largest size that drives one sink can't be
# split. In run 020's diesel, clkbuf_3_5_0_clk_regs stayed at 0.478 ns as
# sg13g2_buf_16 with one sink: the slew comes from its long wire. A copy of
# the buffer goes halfway along the wire, from the driver's output pin to
# the sink, and drives the sink; each buffer then drives half the wire.
# The next pass judges both nets. Only a wire longer than min_length (um,
# driver pin to sink pin, Manhattan) gets one: on a shorter net the slew
# comes from the sink's load, which a repeater only passes on (a trial on a
# small block with a limit of 0.03 ns chained repeaters on short nets).
# An SRAM's clock net is left as it is: the SRAM clocks hang on an early
# branch of their own, whose lead the flow sets (CTE_SRAM_CLOCK_LEAD). On
# run 021's diesel at global routing, a repeater on sram_clkbuf_3_0's net
# (0.192 ns, SRAM clock pin 230 um away) was legalized 64 um from the
# driver and left the SRAM's pin at 0.369 ns.
set ::cte_clock_repeaters 0
proc cte_repeat_clock_wire {inst min_length} {
  set block [ord::get_db_block]
  set out [$inst findITerm X]
  set net [$out getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set sink [lindex $sinks 0]
  if {[[[$sink getInst] getMaster] isBlock]} {
    return ""
  }
  lassign [cte_centre $out] x0 y0
  lassign [cte_centre $sink] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $min_length} {
    return ""
  }
  set index $::cte_clock_repeaters
  while {[$block findInst cte_clock_repeater_$index] ne "NULL" || [$block findNet cte_clock_repeater_net_$index] ne "NULL"} {
    incr index
  }
  set name cte_clock_repeater_$index
  set repeater [odb::dbInst_create $block [$inst getMaster] $name]
  set new_net [odb::dbNet_create $block cte_clock_repeater_net_$index]
  $new_net setSigType CLOCK
  $sink disconnect
  $sink connect $new_net
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $new_net
  $repeater setLocation [cte_dbu [expr {($x0 + $x1) / 2.0}]] [cte_dbu [expr {($y0 + $y1) / 2.0}]]
  $repeater setPlacementStatus PLACED
  incr ::cte_clock_repeaters
  return $name
}

proc cte_upsize_clock_drivers {limit passes summary} {
  set next {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set lines {}
  set total 0
  set kept 0
  set kept_names [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    global_route -start_incremental
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set out [$inst findITerm X]
      if {$out eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master]} {
        continue
      }
      set slew [cte_clock_driver_slew $net]
      if {$slew <= $limit} {
        continue
      }
      if {![dict exists $next $master]} {
        set clone [cte_split_clock_buffer $inst]
        if {$clone eq ""} {
          set repeater [cte_repeat_clock_wire $inst $::env(CTE_GRT_CLOCK_REPEAT_LENGTH)]
          if {$repeater ne ""} {
            lappend lines [format "  pass %d: %s (%s, %.3f ns, one sink): %s halfway along its wire drives the sink" \
              $pass [$inst getName] $master $slew $repeater]
            incr count
          } elseif {![dict exists $kept_names [$inst getName]]} {
            lappend lines [format "  pass %d: %s (%s, %.3f ns) kept: no larger size, not split and no repeater\
 (one sink, an SRAM or under %s um away, or a port on its net)" $pass [$inst getName] $master $slew \
              $::env(CTE_GRT_CLOCK_REPEAT_LENGTH)]
            dict set kept_names [$inst getName] 1
            incr kept
          }
        } else {
          lappend lines [format "  pass %d: %s (%s, %.3f ns): split, %s drives half its sinks" \
            $pass [$inst getName] $master $slew $clone]
          incr count
          incr ::cte_clock_splits
        }
        continue
      }
      set new [dict get $next $master]
      replace_cell [get_cells [$inst getName]] $new
      lappend lines [format "  pass %d: %s (%s, %.3f ns): now %s" $pass [$inst getName] $master $slew $new]
      incr count
    }
    cte_route_changes clock_drivers_$pass
    incr total $count
    if {!$count} {
      break
    }
  }
  set report [open [file join $::env(REPORTS_DIR) $summary] w]
  puts $report [format "Clock drivers over %.3f ns at slow on the global routes: %d changed (%d of them split, %d repeated), %d kept" \
    $limit $total $::cte_clock_splits $::cte_clock_repeaters $kept]
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts [format "Clock drivers: %d changed, %d split, %d repeated, %d kept (limit %.3f ns)" $total $::cte_clock_splits \
    $::cte_clock_repeaters $kept $limit]
}

estimate_parasitics -global_routing
cte_upsize_clock_drivers $::env(CTE_GRT_CLOCK_SLEW) 5 $summary
cte_timing_summary "the clock-driver swaps at global routing" $summary
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
