# Templemore-CTE extraction of a written database, at each corner
#
# Run by cte_extract_copy (route_repair.tcl) in a process of its own, so that the
# session that asks for the parasitics keeps its wires as they are:
# extract_parasitics drops the router's patches from the database that it
# reads, and run 009's final layout lost every patch so (22,748 Metal2
# minimum-area faults in sign-off's routing check). Each corner scales the
# capacitance as sign-off does.

read_db $::env(CTE_EXTRACT_ODB)
foreach corner $::env(CORNERS) {
  set scale $::env(CTE_[string toupper $corner]_CAP_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(CTE_EXTRACT_PREFIX)_${corner}.spef
}
