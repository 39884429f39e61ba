# Templemore-CTE cells per unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Count without the buffers that ABC adds, as the floorplan removes them
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers
puts "Removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}] buffers"

# Sum cells, flops and area by the first two levels of hierarchy, with the
# copies of a generate loop inside a unit summed in one row
set units {}
proc add_to {key area flop} {
  global units
  foreach field {cells flops area} value [list 1 $flop $area] {
    dict set units $key $field [expr {[dict exists $units $key $field] ? \
      [dict get $units $key $field] + $value : $value}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr srams
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [string match sg13g2_*df* [$master getName]]
  set path [lrange [split [string map {\\ {}} [$inst getName]] /] 0 end-1]
  add_to total $area $flop
  if {[llength $path] == 0} {
    add_to top $area $flop
    continue
  }
  add_to [lindex $path 0] $area $flop
  if {[llength $path] > 1} {
    regsub -all {\[[0-9]+\]} [lindex $path 1] {[*]} part
    add_to "[lindex $path 0]/$part" $area $flop
  }
}

# Write the report
set lines [list [format "%-40s %8s %7s %11s" unit cells flops "area um2"]]
foreach key [lsort [dict keys $units]] {
  if {$key eq "total"} {
    continue
  }
  set indent [expr {[string match */* $key] ? "  " : ""}]
  dict with units $key {
    lappend lines [format "%-40s %8d %7d %11.0f" $indent$key $cells $flops $area]
  }
}
dict with units total {
  lappend lines [format "%-40s %8d %7d %11.0f" total $cells $flops $area]
}
lappend lines "SRAM macros: $srams"
set report [open $::env(REPORTS_DIR)/synth_cell_count.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
