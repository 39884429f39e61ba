# Templemore-CTE scan shift mode

set clk_period 40.0
set host_clk_period 40.0
set scan_en_value 1
set test_mode_value 1

# Read the common part from beside this file. The flow reads a copy of this
# file from its results folder, so it names the folder in CTE_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(CTE_SDC_DIR)]} {
  set sdc_dir $::env(CTE_SDC_DIR)
}
source [file join $sdc_dir cte_common.sdc]
