# Templemore-CTE detailed routing and its repair
#
# Kept apart from routing.mk, so that changing these reruns the route stage
# alone.

# Repair on the routed database, inside the detailed router's session, at
# each corner's extracted parasitics. The router keeps its state there, so
# the changed nets are routed incrementally. Hold gets the same margin as
# after the tree: at 0.08 ns, run 008 added 941 hold buffers there, where it
# had missed by 0.080 ns at worst. Slew, capacitance and setup get margins
# for what routing the changes adds: run 009's repair met setup at +0.053 ns
# and lost 0.19 ns, and its repaired nets came back up to 60 % over their
# limits. A second round repairs what the first leaves.
export POST_DETAIL_ROUTE_TCL = $(CTE_FLOW)/scripts/route_repair.tcl
export CTE_ROUTE_REPAIR = 1
export CTE_ROUTE_REPAIR_ROUNDS = 2
export CTE_ROUTE_SLEW_MARGIN = 20
export CTE_ROUTE_CAP_MARGIN = 20
export CTE_ROUTE_SETUP_MARGIN = 0.1
export CTE_ROUTE_TNS_END_PERCENT = 100
export CTE_ROUTE_HOLD_MARGIN = 0.05

# Antenna rounds after detailed routing run in route_repair.tcl, after the
# repair, instead of twice (run 009: three rounds before the repair, 55 min,
# and three after it)
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export CTE_ROUTE_ANTENNA_ROUNDS = 4
