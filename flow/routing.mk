# Templemore-CTE global routing and finishing

# Global routing. The global router does not repair timing, which is
# repaired after the tree and again on the routed database. Clock nets are
# routed on Metal4 and Metal5, with double spacing on the trunk.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(CTE_FLOW)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CTE_FLOW)/scripts/post_global_route.tcl
export CTE_CLOCK_LAYERS = Metal4-Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair on the global routes, in a session after the global router's:
# slew and capacitance with a margin in percent, then setup with a margin in
# ns, then hold at both corners with CTE_GRT_HOLD_MARGIN (ns). Run 019's
# base, repaired here with margins of 10 % and the tree's hold margin of
# 0.05 ns, read 9 slew and 23 capacitance misses once routed and extracted,
# and its worst hold went from -0.074 to -0.188 ns at fast; the margins are
# now those of the repair on the routed database for slew and capacitance,
# and 0.1 ns for hold.
export CTE_GRT_SLEW_MARGIN = 20
export CTE_GRT_CAP_MARGIN = 20
export CTE_GRT_HOLD_MARGIN = 0.1
export CTE_GRT_SETUP_MARGIN = 0.05
export CTE_GRT_SETUP_PASSES = 200
# Clock-tree buffers whose net reaches a pin over this slew (ns, slow corner)
# get the next drive strength before the repair (clock_drivers.tcl).
# The route ECO's limit for a register's clock pin is 0.19 ns at slow, which
# keeps it under 135 ps at typical against sign-off's 150 ps.
export CTE_GRT_CLOCK_SLEW = 0.19
# A clock buffer still over that slew at its largest size with one sink
# further than this (um) gets a copy of itself halfway along its wire
# (clock_drivers.tcl): run 020's diesel kept clkbuf_3_5_0_clk_regs at
# 0.478 ns as sg13g2_buf_16 on a net of one sink. Nearer sinks are kept, as
# their slew comes from their load rather than the wire.
export CTE_GRT_CLOCK_REPEAT_LENGTH = 200
# After the repair, each output pin whose slew at slow passes
# CTE_GRT_DRIVER_SLEW (ns, the route ECO's driver limit) on a path under
# CTE_GRT_DRIVER_MARGIN (ns) gets a stronger driver (grt_drivers.tcl), since
# a weak driver gains much of its load on the routed wires: run 019's base
# lost 1.6 ns between global routing and extraction on one
# sg13g2_nand2b_1 at 1.77 ns of slew.
export CTE_GRT_DRIVER_SLEW = 0.6
export CTE_GRT_DRIVER_MARGIN = 0.3
export CTE_GRT_DRIVER_BUFFER = sg13g2_buf_8

# Finishing, with fill cells only. Decap cells are left out.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(CTE_FLOW)/scripts/final_summary.tcl

# Detailed routing and its repair, in a file of their own, so that changing
# them reruns the route stage alone
include $(CTE_FLOW)/detail_route.mk
