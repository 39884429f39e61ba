# Templemore-CTE functional mode

set clk_period 8.51
set host_clk_period 20.0
set scan_en_value 0
set test_mode_value 0

# Read the common part from beside this file. The flow reads a copy of this
# file from its results folder, so it names the folder in CTE_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(CTE_SDC_DIR)]} {
  set sdc_dir $::env(CTE_SDC_DIR)
}
source [file join $sdc_dir cte_common.sdc]

# Relax the scan ports in capture
if {!$free_test_controls} {
  # In capture every flop loads D, so data at scan_in has no setup requirement; its hold check stays
  set_false_path -setup -from $scan_inputs
  # scan_out is observed only while shifting, so drop its setup check; its hold check stays
  set_false_path -setup -to $scan_outputs
}
