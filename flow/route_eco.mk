# Templemore-CTE repair of the last violations on the routed database (ECO)
#
# Settings of route_eco.tcl, passed to its session by the route-eco stage
# (flow.mk). The margins are those of the routed repair (detail_route.mk):
# the few nets that a round changes are estimated from placement and routed
# again, and each round is extracted and judged before the next.
CTE_ECO_ROUNDS = 3
CTE_ECO_SLEW_MARGIN = 20
CTE_ECO_CAP_MARGIN = 20
CTE_ECO_SETUP_MARGIN = 0.1
CTE_ECO_HOLD_MARGIN = 0.05
CTE_ECO_ANTENNA_ROUNDS = 4
CTE_ECO_SETTINGS = $(foreach name,ROUNDS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN ANTENNA_ROUNDS, \
  CTE_ECO_$(name)=$(CTE_ECO_$(name)))
