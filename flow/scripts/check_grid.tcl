# Templemore-CTE power grid check

set block [ord::get_db_block]

# Find supply pins left off their nets
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts [join [lrange $loose 0 19] \n]
  error "[llength $loose] supply pins are not connected"
}

# Check that the straps of each supply net connect to one another. Cells are
# judged after detailed placement, since before it they overlap the SRAMs.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    error "power grid of $net: $message"
  }
}

# Collect the vias that land on Metal4, which only the SRAM grid places
set landings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend landings [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Require a via on every SRAM supply pin
set bare {}
set reached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    set vias [expr {[dict exists $landings $net] ? [dict get $landings $net] : {}}]
    set hit 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      incr reached
    } else {
      lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $bare]} {
  puts [join $bare \n]
  error "[llength $bare] SRAM supply pins have no via from the grid"
}
puts "Power grid: straps connected, $reached SRAM supply pins reached"
