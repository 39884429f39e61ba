# Templemore-CTE repair of the last violations on the routed database (ECO)
#
# Settings of route_eco.tcl, passed to its session by the route-eco stage
# (flow.mk). On paths under the setup margin, a stage whose output slew at
# the slow corner passes CTE_ECO_DRIVER_SLEW (ns; the design's stages mostly
# stay under 0.6 ns, the limit is 2.507 ns) gets a stronger driver
# (CTE_ECO_BUFFER, or a buffer or inverter of its size). Slew, capacitance
# and hold margins are those of the routed repair (detail_route.mk).
CTE_ECO_ROUNDS = 2
CTE_ECO_SETUP_MARGIN = 0.1
CTE_ECO_DRIVER_SLEW = 1.0
CTE_ECO_BUFFER = sg13g2_buf_8
CTE_ECO_SLEW_MARGIN = 20
CTE_ECO_CAP_MARGIN = 20
CTE_ECO_HOLD_MARGIN = 0.05
CTE_ECO_ANTENNA_ROUNDS = 4
# CTE_ECO_PIN_MAP (flow.mk) names the pin map that a revision takes, empty
# for the base.
CTE_ECO_SETTINGS = $(foreach name,ROUNDS SETUP_MARGIN DRIVER_SLEW BUFFER SLEW_MARGIN CAP_MARGIN HOLD_MARGIN \
  ANTENNA_ROUNDS PIN_MAP,CTE_ECO_$(name)=$(CTE_ECO_$(name)))
