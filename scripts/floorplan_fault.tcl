# Deliberately broken floorplan for the check's own test

# Read the placed design and flip one state memory so that its pins face away from its band
read_db [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
set block [ord::get_db_block]
set flipped ""
foreach inst [$block getInsts] {
  if {[string match *RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    set flipped [$inst getName]
    set orient [$inst getOrient]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$orient eq "MX" ? "R0" : "MX"}]
    break
  }
}
if {$flipped eq ""} {
  puts "floorplan_fault: no state memory found"
  exit 1
}
puts "floorplan_fault: flipped $flipped"
write_db [file join $::env(RESULTS_DIR) 3_3_place_fault.odb]
