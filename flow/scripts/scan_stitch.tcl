# Templemore-CTE scan chains

source [file join [file dirname [info script]] cte_util.tcl]

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Order flops along a chain: east along the upper half of its strip, back west along the lower
proc cte_serpentine {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  return [concat $upper $lower]
}

# Collect each clock's scan flops with their placed centres
proc cte_domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Cut the flops of clk into seven horizontal strips and give those of host_clk the eighth chain
set core_flops [lsort -integer -index 2 [cte_domain_flops clk]]
set host_flops [cte_domain_flops host_clk]
set total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {[llength $core_flops] + [llength $host_flops] != $total} {
  error "scan stitch: [expr {$total - [llength $core_flops] - [llength $host_flops]}] scan flops are on neither clock"
}
set chains {}
set per_chain [expr {([llength $core_flops] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [cte_serpentine $strip]
}
lappend chains [cte_serpentine $host_flops]

# Keep the first stage of a synchronizer off the end of a chain
proc cte_chain_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index 0] getName]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan stitch: a chain holds only synchronizer first stages"
}

# Stitch: scan_in to the first flop, each Q to the next flop, the last Q to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set order [cte_chain_end $order]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[incr ::cte_scan_nets]"]
    }
    set previous [$q getNet]
  }

  # Replace the tie-off of scan_out by the chain's last stage
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  set line [format "chain %d: %5d flops, first %s, last %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  puts $line
  puts $report $line
  incr chain
}
close $report
