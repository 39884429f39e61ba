# Templemore-CTE scan flops

source [file join [file dirname [info script]] cte_util.tcl]

# Swap in scan flops now: on this kit scan_replace crashes once the grid is built
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# Count flops by kind
set flops 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan swap: $flops scan flops, [llength $plain] plain flops"
if {$flops == 0 || [llength $plain]} {
  puts [join [lrange $plain 0 19] \n]
  error "scan swap left plain flops or found none"
}
report_design_area

# Record the utilization as the floorplan defines it: cells after the swap over the core less the SRAMs
lassign [cte_cell_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[cte_um [$core dx]] * [cte_um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set record [open $::env(REPORTS_DIR)/2_floorplan_utilization.txt w]
puts $record [format "%.4f %.0f %.0f %.0f" $utilization $cell_area $macro_area $core_area]
close $record
puts [format "Floorplan utilization %.1f %% (%.0f um2 of cells)" [expr {100 * $utilization}] $cell_area]

cte_check_constraints floorplan 1
