# Templemore-CTE report after global placement

source [file join [file dirname [info script]] cte_util.tcl]

# Summarize and check the constraints
cte_place_summary "global placement" 3_3_place_gp_summary.txt
cte_check_constraints "global placement"
