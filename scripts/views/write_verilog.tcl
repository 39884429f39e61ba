# Templemore-CTE final netlist for hand-off

read_db $::env(CTE_VIEW_DB)
set block [ord::get_db_block]

# Leave out only the cells that touch no signal net: fillers, decaps and
# taps. The antenna diodes stay, since the parasitics name their pins and a
# netlist without them makes a timer drop the RC network of every net that
# has one.
set removed {}
set kept_physical 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend removed [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $removed} {
    dict incr counts $name
  }
}
write_verilog -remove_cells $removed $::env(CTE_VIEW_VERILOG)
set left [expr {[llength [$block getInsts]] - [tcl::mathop::+ 0 {*}[dict values $counts]]}]
puts "write_verilog: $::env(CTE_VIEW_VERILOG), $left instances; left out [dict size $counts] cell types without a signal pin:"
dict for {name count} $counts {
  puts "write_verilog:   $name $count"
}
