# Templemore-CTE SRAM placement check

source [file join [file dirname [info script]] cte_util.tcl]

# Report every broken rule
set problems [cte_macro_problems]
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems]} {
  error "SRAM placement breaks [llength $problems] rules"
}
puts "SRAM placement: all ten macros legal"
