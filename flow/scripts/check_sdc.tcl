# Templemore-CTE constraint read check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] cte_util.tcl]
read_db $::env(RESULTS_DIR)/1_synth.odb

# Read one mode's constraints and fail on any warning, such as a name that matches nothing
set sdc [file join $::env(CTE_SDC_DIR) $::env(CHECK_SDC)]
set view [expr {$::env(CTE_FLOW_SDC) ? "as the flow reads it" : "as sign-off reads it"}]
puts "Reading $sdc $view"
tee -quiet -variable messages [list read_sdc $sdc]
if {[regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "$::env(CHECK_SDC) $view: the constraints do not read cleanly"
}

cte_check_constraints "$::env(CHECK_SDC) $view"
