# Templemore-CTE report after buffering

source [file join [file dirname [info script]] cte_util.tcl]

# Summarize and check the constraints
estimate_parasitics -placement
cte_place_summary "global placement and buffering" 3_4_place_resized_summary.txt
cte_check_constraints "buffering"
