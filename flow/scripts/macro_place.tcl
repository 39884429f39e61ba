# Templemore-CTE SRAM placement

source [file join [file dirname [info script]] cte_util.tcl]

# Place each SRAM in its row with its pins facing its band
foreach macro [cte_macro_plan] {
  dict with macro {
    puts [format "Place lane %s %-9s %-13s %-3s at (%9.3f, %8.3f) %s" \
      $lane $role $row $orient [cte_um $x] [cte_um $y] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
