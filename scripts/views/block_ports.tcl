# Templemore-CTE port timing of the block from its views

set corner $::env(CTE_VIEW_CORNER)
set sdc_file $::env(CTE_VIEW_SDC)
set start [clock seconds]

# Load the netlist with its parasitics and constraints
foreach lib $::env(CTE_VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CTE_VIEW_VERILOG)
link_design cte_top
# The parasitics must name only what the netlist holds: a timer drops the RC
# network of a net with an unknown pin and times it as a lumped load
sta::redirect_string_begin
read_spef $::env(CTE_VIEW_SPEF)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unknown [regexp -all -line -inline {^Warning 16(?:48|50): .*} $messages]
if {[llength $unknown]} {
  puts "block_ports: FAIL, [llength $unknown] parasitic names not in the netlist, first: [lindex $unknown 0]"
  exit 1
}
if {[regexp -line {^(Warning|Error) .*} $messages line]} {
  puts "block_ports: FAIL, reading the parasitics raised: $line"
  exit 1
}
read_sdc $sdc_file
puts "block_ports: $corner corner loaded in [expr {[clock seconds] - $start}] s"

# Time without derates, because write_timing_model sets them aside while it measures
unset_timing_derate

# Note each port's worst setup and hold slack. A port that reaches no cell
# has none, whatever OpenSTA reports for it.
set output [open $::env(CTE_VIEW_PORTS) w]
set timed 0
foreach port [get_ports *] {
  set slacks {}
  set connected [llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]]]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {$connected && abs($slack) < 1e6 ? $slack : ""}]
  }
  if {[join $slacks ""] ne ""} {
    incr timed
  }
  puts $output [list port [get_name $port] [get_property $port direction] {*}$slacks]
}

# Note the clock arrival at each reference register of the budgets
sta::find_timing
set input [open $sdc_file]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $input]]]
close $input
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals {}
  foreach side {max min} {
    lappend arrivals [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]]
  }
  puts $output [list reference $name {*}$arrivals]
  puts [format "block_ports: reference %s, clock at %.3f ns late, %.3f ns early" $name {*}$arrivals]
}
close $output
puts "block_ports: $timed of [llength [get_ports *]] ports timed, [expr {[clock seconds] - $start}] s"
