# Templemore-CTE floorplan and scan check

source [file join [file dirname [info script]] .. flow scripts cte_util.tcl]

set odb [cte_env CHECK_ODB [file join [cte_env RESULTS_DIR .] 3_3_place_gp.odb]]
puts "Checking $odb"
read_db $odb

set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [cte_dbu [cte_env CTE_MACRO_HALO 10]]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Check the outline, and the utilization as the floorplan defines it: cells
# after the scan swap, before any buffering, over the core less the SRAMs
puts "Outline"
set width [cte_um [$core dx]]
set height [cte_um [$core dy]]
set aspect [cte_env CTE_ASPECT_RATIO 3.5]
verdict [expr {abs($width / $height - $aspect) <= 0.15}] \
  [format "core %.2f x %.2f um, aspect %.2f (target %.2f)" $width $height [expr {$width / $height}] $aspect]

set record [file join [cte_env REPORTS_DIR .] 2_floorplan_utilization.txt]
if {[catch {open $record} channel]} {
  verdict 0 "utilization at floorplan: $record not found"
} else {
  set utilization [lindex [gets $channel] 0]
  close $channel
  set target [cte_env CTE_UTILIZATION 0.50]
  if {[cte_env REVISION base] eq "diesel"} {
    verdict [expr {$utilization <= 0.56}] \
      [format "utilization at floorplan %.1f %% in the base outline (at most 56 %%)" [expr {100 * $utilization}]]
  } else {
    verdict [expr {abs($utilization - $target) <= 0.03}] \
      [format "utilization at floorplan %.1f %% (target %.0f %% within 3 points)" \
        [expr {100 * $utilization}] [expr {100 * $target}]]
  }
}

# Check the density of the placed cells in each band
foreach {label x0 y0 x1 y1} [cte_regions] {
  lassign [cte_region_density $x0 $y0 $x1 $y1] area row_area
  set density [expr {$row_area > 0 ? $area / $row_area : 1.0}]
  verdict [expr {$density <= 0.65}] [format "%s placed at %.1f %% density (at most 65 %%)" $label [expr {100 * $density}]]
}

# Check the SRAM rows, orientation and legality
puts "SRAMs"
if {[catch {cte_macro_problems} problems]} {
  verdict 0 $problems
  set problems {}
} else {
  verdict [expr {[llength $problems] == 0}] "ten SRAMs in three rows, pins facing the bands, legal"
}
foreach problem $problems {
  puts "        $problem"
}

# Check the keep-outs around the SRAMs: no row inside one, and once the cells are legal,
# no cell either. Global placement still lets cells overlap the SRAMs, which
# detailed placement clears, so its cells are only counted.
set keepouts {}
set bodies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}
set row_hits 0
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ys [$box yMin] 1
  foreach keep $keepouts {
    if {[overlaps $keep [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr row_hits
      break
    }
  }
}
verdict [expr {$row_hits == 0}] "no row within [cte_um $halo] um of an SRAM ($row_hits found)"

set legal 1
set intruders {}
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_ys [$box yMin]]} {
    set legal 0
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep $keepouts body $bodies {
    if {[overlaps $keep [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders [$inst getName]
    }
    if {[overlaps $body $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      lappend covered [$inst getName]
    }
  }
}
if {$legal} {
  verdict [expr {[llength $intruders] == 0}] \
    "no cell within [cte_um $halo] um of an SRAM ([llength $intruders] found)"
} else {
  puts "  info  cells not legalized yet: [llength $intruders] in keep-outs, [llength $covered] centred on an SRAM"
}
set offenders [expr {$legal ? $intruders : {}}]
foreach name [lrange $offenders 0 9] {
  puts "        $name"
}

# Check that the west part is free of SRAMs from the north to the south edge
set north_end [cte_dbu [cte_free_span north]]
set south_end [cte_dbu [cte_free_span south]]
set west_end [expr {min($north_end, $south_end)}]
set blocked 0
foreach keep $keepouts {
  if {[lindex $keep 0] < $west_end} {
    incr blocked
  }
}
verdict [expr {$blocked == 0 && [cte_um [expr {$west_end - [$core xMin]}]] >= 200.0}] \
  [format "west part %.1f um wide and free of SRAMs" [cte_um [expr {$west_end - [$core xMin]}]]]

# Check the pin sides
puts "Pins"
set sides {}
foreach pattern {clk rst_n crank_* event_*} { dict set sides $pattern north }
dict set sides result_* south
foreach pattern {reg_* host_clk host_rst_n scan_* test_mode} { dict set sides $pattern west }
set misplaced {}
set ports 0
set max_layer [[$tech findLayer [cte_env MAX_ROUTING_LAYER Metal5]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set side ""
  dict for {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    lappend misplaced "$name has no side or no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set layer [[$box getTechLayer] getRoutingLevel]
      switch -- $side {
        north { set ok [expr {[$box yMax] == [$die yMax] && $x >= [$core xMin] && $x <= $north_end}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x >= [$core xMin] && $x <= $south_end}] }
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
      }
      if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        set ok 0
      }
      if {!$ok || $layer > $max_layer} {
        lappend misplaced "$name off its $side side or above [cte_env MAX_ROUTING_LAYER Metal5]"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0 && $ports > 0}] \
  "$ports signal ports on their sides, north and south ones over the free span"
foreach line [lrange $misplaced 0 9] {
  puts "        $line"
}

# Check the layers of signals and supplies
puts "Layers"
verdict [expr {[cte_env MIN_ROUTING_LAYER ""] eq "Metal2" && [cte_env MAX_ROUTING_LAYER ""] eq "Metal5"}] \
  "signal routing on Metal2 to Metal5 ([cte_env MIN_ROUTING_LAYER unset] to [cte_env MAX_ROUTING_LAYER unset])"
set supply_pin_layers {}
set top_shapes 0
set sram_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_shapes
      }
      if {$layer eq "Metal5"} {
        dict lappend sram_straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
verdict [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] \
  "supply pins on TopMetal1 only ([dict keys $supply_pin_layers])"
verdict [expr {$top_shapes == 0}] "nothing on TopMetal2 ($top_shapes shapes)"
set bare {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set crossing 0
    foreach strap [expr {[dict exists $sram_straps $net] ? [dict get $sram_straps $net] : {}}] {
      lassign $strap x0 y0 x1 y1
      if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        incr crossing
      }
    }
    if {$crossing == 0} {
      lappend bare "[$inst getName] $net"
    }
  }
}
verdict [expr {[llength $bare] == 0}] "Metal5 straps of VDD and VSS over every SRAM"
foreach line $bare {
  puts "        $line"
}

# Check the scan flops and clock gates
puts "Scan"
set scan 0
set plain 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
verdict [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"
verdict [expr {$gates > 0}] "$gates clock gates sg13g2_slgcp_1 kept"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
