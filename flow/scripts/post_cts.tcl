# Templemore-CTE constraints after the clock tree

# Read the constraints again now that the tree is built, so that port budgets
# count from the registers' mean clock arrival, then repair timing
set ::clock_tree_built 1
read_sdc $::env(CTE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
