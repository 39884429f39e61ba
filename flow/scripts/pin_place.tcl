# Templemore-CTE pin sides

source [file join [file dirname [info script]] cte_util.tcl]

proc cte_port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Put the neighbour ports over the free span west of the north and south rows
set core [[ord::get_db_block] getCoreArea]
set west [cte_um [$core xMin]]
set north_end [cte_free_span north]
set south_end [cte_free_span south]
puts [format "Pins: north and south over %.2f to %.2f and %.2f um" $west $north_end $south_end]

set_io_pin_constraint -region top:$west-$north_end \
  -pin_names [cte_port_names {clk rst_n crank_* event_*}]
set_io_pin_constraint -region bottom:$west-$south_end \
  -pin_names [cte_port_names {result_*}]

# Put the register port, host clock and reset, scan and test on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [cte_port_names {reg_* host_clk host_rst_n scan_* test_mode}]
