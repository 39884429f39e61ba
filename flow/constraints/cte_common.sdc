# Templemore-CTE constraints common to both modes

# The mode file sets clk_period, host_clk_period, scan_en_value and test_mode_value
set free_test_controls [expr {[info exists ::env(CTE_FLOW_SDC)] && $::env(CTE_FLOW_SDC)}]

# Define the clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period $host_clk_period [get_ports host_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls
if {!$free_test_controls} {
  # Hold the scan enable at this mode's value: 0 captures, 1 shifts
  set_case_analysis $scan_en_value [get_ports scan_en]
  # Hold test_mode at this mode's value: 1 bypasses the reset synchronizers so that shifting cannot reset flops
  set_case_analysis $test_mode_value [get_ports test_mode]
}

# Group the ports
set core_inputs [get_ports {crank_valid crank_data[*] event_valid event_data[*] result_ready}]
set core_outputs [get_ports {crank_ready event_ready result_valid result_data[*]}]
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_scan_inputs [get_ports {scan_in[7]}]
set host_scan_outputs [get_ports {scan_out[7]}]
set scan_inputs [concat $core_scan_inputs $host_scan_inputs]
set scan_outputs [concat $core_scan_outputs $host_scan_outputs]
set test_controls [get_ports {scan_en test_mode}]
set resets [get_ports {rst_n host_rst_n}]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk host_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X \
  [concat $core_inputs $host_inputs $scan_inputs $test_controls $resets]
set_load 0.015 [concat $core_inputs $core_outputs]
set_load 0.025 [concat $host_inputs $host_outputs $scan_inputs $scan_outputs $test_controls $resets]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set host_outside [at_mean_arrival host_clk]

# Time the engine-cycle model and sensor synthesis ports
set_input_delay {*}$outside -max 3.4 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.4 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Time the register port
set_input_delay {*}$host_outside -max 11.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 11.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Scan ports and test controls have an 11 ns budget at the 40 ns shift period.
# The flow times them at the functional period, where that cannot fit, so it
# gives them a third of the period instead.
set scan_budget [expr {$free_test_controls ? $clk_period / 3.0 : 11.0}]
set host_scan_budget [expr {$free_test_controls ? $host_clk_period / 3.0 : 11.0}]

# Time chains 0 to 6 on clk, chain 7 on host_clk
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$host_outside -max $host_scan_budget $host_scan_inputs
set_input_delay {*}$host_outside -min 0.0 $host_scan_inputs
set_output_delay {*}$host_outside -max $host_scan_budget $host_scan_outputs
set_output_delay {*}$host_outside -min 0.0 $host_scan_outputs

# Time the test controls on clk, which holds nearly all their loads. They
# change only in the shift mode's setting, with the 11 ns budget at its 40 ns
# period, so the flow bounds them by that period instead of the functional
# one: at a third of 8.51 ns, the repair after the tree spent its passes on
# scan_en paths that missed by up to 3 ns and that sign-off never times in
# the functional mode, where scan_en is held (run 008).
if {$free_test_controls} {
  set_input_delay {*}$outside -max 11.0 $test_controls
  set_max_delay 40.0 -from $test_controls
} else {
  set_input_delay {*}$outside -max $scan_budget $test_controls
}
set_input_delay {*}$outside -min 0.0 $test_controls

# Time the resets from the port, as their bound below counts from there
set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$host_outside -max 0.0 [get_ports host_rst_n]
set_input_delay {*}$host_outside -min 0.0 [get_ports host_rst_n]

# Both resets are asserted asynchronously and released through synchronizers,
# so bound each from its port instead of timing it against a clock
set_max_delay 8.5 -ignore_clock_latency -from $resets
# Drop the hold check of the resets for the same reason
set_false_path -hold -from $resets

# The register port hands its command to the core by a four-phase level handshake
# and holds it stable until the synchronized request is seen, so bound the crossing
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Drop the hold check of that crossing, which the handshake covers
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# Read data and the acknowledge level return the same way, read by the host only
# after the synchronized acknowledge, so bound the crossing
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# Drop the hold check of the return crossing, which the handshake covers
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# Relax the test controls in the flow
if {$free_test_controls} {
  # The flow leaves scan_en and test_mode free so that shift paths get hold repair.
  # Both change only between modes with the clocks stopped, so skip their own hold repair
  set_false_path -hold -from $test_controls
}
