# Placed timing in the functional mode, before and after a setup repair probe

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Hold the test controls as the functional mode does
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
puts "placed_timing: as placed"
report_wns -digits 2
report_tns -digits 2
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -path_group clk

# Probe how far setup repair gets on this placement; the result is not kept by the flow
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 0 -max_passes 200
estimate_parasitics -placement
puts "placed_timing: after the repair probe"
report_wns -digits 2
report_tns -digits 2
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -path_group clk
report_checks -path_delay max -corner slow -fields {fanout} -digits 2 -path_group clk
