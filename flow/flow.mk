# Templemore-CTE physical design flow

CTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

REVISION ?= base
FLOW_VARIANT ?= $(REVISION)
NUM_CORES ?= 4
CTE_RTL_DIR ?= $(CTE_ROOT)/rtl
CTE_WORK_HOME ?= $(CTE_ROOT)/build/flow
CTE_SIZE_VARIANT ?= $(if $(filter diesel,$(REVISION)),base,$(FLOW_VARIANT))

CTE_RESULTS = $(CTE_WORK_HOME)/results/ihp-sg13g2/cte/$(FLOW_VARIANT)
CTE_REPORTS = $(CTE_WORK_HOME)/reports/ihp-sg13g2/cte/$(FLOW_VARIANT)
CTE_LOGS = $(CTE_WORK_HOME)/logs/ihp-sg13g2/cte/$(FLOW_VARIANT)
CTE_STAMPS = $(CTE_WORK_HOME)/stamps/$(FLOW_VARIANT)
CTE_SIZE_FILE = $(CTE_WORK_HOME)/objects/ihp-sg13g2/cte/$(CTE_SIZE_VARIANT)/core_size.mk

# Settings in which a revision departs from the shared flow, from
# flow/revision_REVISION.mk when it exists. They reach the flow on its command
# line, so that they override config.mk, and that file is hashed into the
# revision's stages from placement on. A revision without such a file runs
# the shared settings alone.
CTE_REVISION_MK = $(wildcard $(CTE_ROOT)/flow/revision_$(REVISION).mk)
CTE_REVISION_SETTINGS =
ifneq ($(CTE_REVISION_MK),)
include $(CTE_REVISION_MK)
endif

CTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CTE_ROOT)/flow/config.mk WORK_HOME=$(CTE_WORK_HOME) \
  REVISION=$(REVISION) FLOW_VARIANT=$(FLOW_VARIANT) CTE_SIZE_VARIANT=$(CTE_SIZE_VARIANT) \
  CTE_RTL_DIR=$(CTE_RTL_DIR) NUM_CORES=$(NUM_CORES) $(CTE_REVISION_SETTINGS)
CTE_RUN = $(CTE_ORFS) run RUN_SCRIPT=

# Run-time copies of the SRAM views with the output capacitance limit in pF
CTE_LIB_DIR = $(CTE_WORK_HOME)/objects/ihp-sg13g2/cte/lib
CTE_SRAM_LIBS = $(foreach size,64x64 256x64 512x64,$(foreach corner,slow_1p08V_125C fast_1p32V_m55C, \
  $(CTE_LIB_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))

# Stage inputs, hashed by content
CTE_SYNTH_INPUTS = $(sort $(wildcard $(CTE_RTL_DIR)/*.sv)) $(CTE_SRAM_LIBS) \
  $(CTE_ROOT)/flow/config.mk $(wildcard $(CTE_ROOT)/flow/constraints/*.sdc) \
  $(addprefix $(CTE_ROOT)/flow/scripts/,check_sdc.tcl synth_keep_registers.tcl)

# Later stages hash the synthesized netlist, not the synthesis stamp, so that
# an RTL change that leaves the netlist as it was reruns synthesis alone
CTE_NETLIST = $(CTE_RESULTS)/1_2_yosys.v
CTE_SIZE_INPUTS = $(CTE_ROOT)/flow/scripts/core_size.tcl $(CTE_ROOT)/flow/scripts/cte_util.tcl
CTE_FLOORPLAN_INPUTS = $(CTE_SIZE_INPUTS) $(CTE_ROOT)/flow/config.mk \
  $(wildcard $(CTE_ROOT)/flow/constraints/*.sdc) \
  $(addprefix $(CTE_ROOT)/flow/scripts/,make_tracks.tcl macro_place.tcl check_macros.tcl \
    tapcell.tcl scan_swap.tcl pdn.tcl check_grid.tcl)
CTE_PLACE_INPUTS = $(addprefix $(CTE_ROOT)/flow/scripts/,scan_stitch.tcl pin_place.tcl pin_map.tcl global_place_report.tcl layer_rc.tcl) \
  $(CTE_PIN_MAP) $(CTE_REVISION_MK)
CTE_DETAIL_INPUTS = $(CTE_ROOT)/flow/clock_tree.mk \
  $(addprefix $(CTE_ROOT)/flow/scripts/,gate_split.tcl cte_pnr.tcl resize_report.tcl detail_place_report.tcl)
CTE_CTS_INPUTS = $(CTE_ROOT)/flow/clock_tree.mk $(addprefix $(CTE_ROOT)/flow/scripts/,cte_pnr.tcl pre_cts.tcl post_cts.tcl)
CTE_GRT_INPUTS = $(CTE_ROOT)/flow/routing.mk $(addprefix $(CTE_ROOT)/flow/scripts/,pre_global_route.tcl post_global_route.tcl \
  clock_drivers.tcl global_route_repair.tcl grt_drivers.tcl buffer_net.tcl congestion_image.tcl)
CTE_ROUTE_INPUTS = $(CTE_ROOT)/flow/detail_route.mk \
  $(addprefix $(CTE_ROOT)/flow/scripts/,route_repair.tcl extract_corners.tcl cte_pnr.tcl cte_util.tcl)
# Both revisions take the committed pins of release 1.1's base, drawn before
# placement and checked again in the route ECO, so that a new layout shows
# the chip the pins it already has
CTE_PIN_MAP = $(CTE_ROOT)/flow/constraints/pin_map.tcl
export CTE_PLACE_PIN_MAP = $(CTE_PIN_MAP)
CTE_ECO_PIN_MAP = $(CTE_PIN_MAP)
CTE_ECO_INPUTS = $(CTE_ROOT)/flow/route_eco.mk $(CTE_ECO_PIN_MAP) \
  $(addprefix $(CTE_ROOT)/flow/scripts/,route_eco.tcl pin_map.tcl extract_corners.tcl cte_pnr.tcl cte_util.tcl) \
  $(addprefix $(CTE_ROOT)/flow/constraints/,cte_common.sdc cte_shift.sdc)
CTE_FINISH_INPUTS = $(addprefix $(CTE_ROOT)/flow/scripts/,final_summary.tcl cte_pnr.tcl)
CTE_CLOCK_INPUTS = $(CTE_ROOT)/scripts/clock_report.tcl $(CTE_ROOT)/flow/scripts/cte_pnr.tcl
CTE_TOOLS = $(shell { yosys -V; openroad -version; } 2>/dev/null | sha256sum | cut -c1-16)

# Print the hash of a stage: its upstream stamp, settings and input files
# (synthesis and sizing give the same netlist at any thread count, so they
# leave it out), and the netlist without its source-line attributes, so that
# an RTL edit that moves lines alone reruns nothing after synthesis
cte_hash = { cat $(1) /dev/null; echo '$(REVISION) $(FLOW_VARIANT) $(4) $(CTE_TOOLS)'; \
  sha256sum $(2); $(if $(3),sed -E 's/\(\* src = "[^"]*" \*\) *//g' $(3) | sha256sum;) } | sha256sum | cut -c1-64

# Run a stage unless its stamp holds the same hash and its database exists
define cte_stage
	@mkdir -p $(CTE_STAMPS)
	@hash=$$($(call cte_hash,$(2),$(3),$(4),$(if $(filter synth cell-count core-size,$(1)),any,$(NUM_CORES)))); \
	if [ -f $(5) ] && [ "$$(cat $(CTE_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(5)"; \
	else \
	  echo "$(1): running ($(FLOW_VARIANT))"; \
	  rm -f $(CTE_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(6) && echo "$$hash" > $(CTE_STAMPS)/$(1) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

$(CTE_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp
	mv $@.tmp $@

.PHONY: synth core-size floorplan place detail-place cts global-route route route-resume route-eco finish fill fill-fault power-sources views \
  check-floorplan cell-count \
  flow-times stage-usage clean-flow

synth: $(CTE_SRAM_LIBS)
	$(call cte_stage,synth,,$(CTE_SYNTH_INPUTS),,$(CTE_RESULTS)/1_synth.odb, \
	  $(CTE_ORFS) clean_synth && $(CTE_ORFS) synth && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/check_sdc.tcl CHECK_SDC=cte_func.sdc CTE_FLOW_SDC=1 RUN_LOG_NAME_STEM=1_3_check_sdc_flow && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/check_sdc.tcl CHECK_SDC=cte_func.sdc CTE_FLOW_SDC=0 RUN_LOG_NAME_STEM=1_3_check_sdc_func && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/check_sdc.tcl CHECK_SDC=cte_shift.sdc CTE_FLOW_SDC=0 RUN_LOG_NAME_STEM=1_3_check_sdc_shift)
	$(call cte_stage,cell-count,,$(CTE_ROOT)/scripts/cell_count.tcl,$(CTE_NETLIST), \
	  $(CTE_WORK_HOME)/reports/ihp-sg13g2/cte/$(FLOW_VARIANT)/synth_cell_count.txt, \
	  $(CTE_RUN)$(CTE_ROOT)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=1_4_cell_count)

# The die follows the base netlist, so diesel is sized from base
core-size: synth
ifeq ($(CTE_SIZE_VARIANT),$(FLOW_VARIANT))
	$(call cte_stage,core-size,,$(CTE_SIZE_INPUTS),$(CTE_NETLIST),$(CTE_SIZE_FILE), \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size)
else
	$(MAKE) --no-print-directory -f $(CTE_ROOT)/flow/flow.mk core-size \
	  REVISION=base FLOW_VARIANT=$(CTE_SIZE_VARIANT) CTE_SIZE_VARIANT=$(CTE_SIZE_VARIANT)
endif

floorplan: core-size
	$(call cte_stage,floorplan,,$(CTE_FLOORPLAN_INPUTS),$(CTE_NETLIST) $(CTE_SIZE_FILE),$(CTE_RESULTS)/2_floorplan.odb, \
	  $(CTE_ORFS) do-floorplan)

# A failed floorplan check stops the flow after placement, unless CTE_CHECK_KEEP_GOING=1
# is given to lay out a revision that misses a listed target. make signoff checks the final
# layout again and fails on it either way.
CTE_CHECK_GATE = $(if $(filter 1,$(CTE_CHECK_KEEP_GOING)),|| echo "floorplan check failed; CTE_CHECK_KEEP_GOING=1 continues the flow")

place: floorplan
	$(call cte_stage,place,$(CTE_STAMPS)/floorplan,$(CTE_PLACE_INPUTS),,$(CTE_RESULTS)/3_3_place_gp.odb, \
	  $(CTE_ORFS) do-3_1_place_gp_skip_io && $(CTE_ORFS) do-3_2_place_iop && $(CTE_ORFS) do-3_3_place_gp)
	$(CTE_RUN)$(CTE_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=$(CTE_RESULTS)/3_3_place_gp.odb \
	  RUN_LOG_NAME_STEM=3_3_check_floorplan $(CTE_CHECK_GATE)

# Buffer and legalize, then check again with the cells in rows
detail-place: place
	$(call cte_stage,detail-place,$(CTE_STAMPS)/place,$(CTE_DETAIL_INPUTS),,$(CTE_RESULTS)/3_place.odb, \
	  $(CTE_ORFS) do-3_4_place_resized && $(CTE_ORFS) do-3_5_place_dp && \
	  $(CTE_ORFS) do-3_place do-3_place.sdc)
	$(CTE_RUN)$(CTE_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=$(CTE_RESULTS)/3_place.odb \
	  RUN_LOG_NAME_STEM=3_5_check_floorplan $(CTE_CHECK_GATE)

# The stock metrics are skipped from the tree on: the hooks and the clock
# report measure instead, and report_checks -from a port can stall once its
# budget has a reference pin behind a clock gate.
CTE_ORFS_LATE = $(CTE_ORFS) SKIP_REPORT_METRICS=1

# Build the tree, hang the SRAM clocks on an early branch, then repair
cts: detail-place
	$(call cte_stage,cts,$(CTE_STAMPS)/detail-place,$(CTE_CTS_INPUTS),,$(CTE_RESULTS)/4_cts.odb, \
	  $(CTE_ORFS_LATE) do-cts)
	$(call cte_stage,clock-report-cts,$(CTE_STAMPS)/cts,$(CTE_CLOCK_INPUTS),,$(CTE_REPORTS)/4_clock_report.txt, \
	  $(CTE_RUN)$(CTE_ROOT)/scripts/clock_report.tcl CLOCK_ODB=$(CTE_RESULTS)/4_cts.odb \
	    CLOCK_REPORT=4_clock_report.txt RUN_LOG_NAME_STEM=4_2_clock_report)

# Route globally, draw the congestion and repair on the routes. The
# picture comes first, because the incremental routing of the repair
# leaves only its own nets in the stored congestion map. Detailed routing
# starts only from a global route without overflow.
# CTE_GRT_RESUME=1 takes a stopped stage up at its repair, from the global
# router's 5_1_grt.odb, which must be unrepaired (no 5_1_grt_repaired mark)
# and routed with the same router settings.
CTE_GRT_ROUTER = $(if $(filter 1,$(CTE_GRT_RESUME)), \
  test -f $(CTE_RESULTS)/5_1_grt.odb && test ! -f $(CTE_RESULTS)/5_1_grt_repaired && \
  echo "global-route: taking the repair up from the global router's 5_1_grt.odb", \
  rm -f $(CTE_RESULTS)/5_1_grt_repaired && $(CTE_ORFS_LATE) do-5_1_grt && \
  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/congestion_image.tcl RUN_LOG_NAME_STEM=5_1_congestion_image)

global-route: cts
	$(call cte_stage,global-route,$(CTE_STAMPS)/cts,$(CTE_GRT_INPUTS),,$(CTE_RESULTS)/5_1_grt.odb, \
	  $(CTE_GRT_ROUTER) && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/clock_drivers.tcl RUN_LOG_NAME_STEM=5_1_clock_drivers && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/global_route_repair.tcl RUN_LOG_NAME_STEM=5_1_global_route_repair && \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/grt_drivers.tcl RUN_LOG_NAME_STEM=5_1_grt_drivers)
	@overflow=$$(awk '/Final congestion report/ { report = 1; total = "" } \
	  report && /^Total +[0-9]+ +[0-9]+ / { total = $$NF; report = 0 } END { print total }' $(CTE_LOGS)/5_1_grt.log); \
	if [ "$$overflow" != 0 ]; then \
	  echo "global-route: overflow '$$overflow' in $(CTE_LOGS)/5_1_grt.log, not routing in detail"; exit 1; \
	fi; \
	echo "global-route: no overflow"

# Route in detail, repair antennas and place the fill cells
route: global-route
	$(call cte_stage,route,$(CTE_STAMPS)/global-route,$(CTE_ROUTE_INPUTS),,$(CTE_RESULTS)/5_route.odb, \
	  $(CTE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Take up a route stage that was stopped during its repair rounds, from the
# database that it saved after round CTE_ROUTE_RESUME (0: as routed, before
# any repair). route_repair.tcl runs the rounds left in a session of its own
# and writes the stage's result (5_2_route.odb); with
# CTE_ROUTE_RESUME_REPAIR=0 that database becomes the result as it is. The
# fill cells and 5_route.odb follow as in the stage, and the route ECO
# repairs what is left. The stamp is the route stage's, so the later stages
# go on from it; 5_2_route_resumed.txt and the repair summary record the
# resume. make alone, from committed files, runs the whole route stage.
CTE_ROUTE_RESUME_ODB = $(CTE_RESULTS)/$(if $(filter 0,$(CTE_ROUTE_RESUME)),5_2_0_route_unrepaired,5_2_$(CTE_ROUTE_RESUME)_route_repaired).odb
route-resume: global-route
	@[ -n "$(CTE_ROUTE_RESUME)" ] || { echo "route-resume: give CTE_ROUTE_RESUME=N, the last repair round saved"; exit 1; }
	@[ -f $(CTE_ROUTE_RESUME_ODB) ] || { echo "route-resume: no $(CTE_ROUTE_RESUME_ODB)"; exit 1; }
	@[ $(CTE_ROUTE_RESUME_ODB) -nt $(CTE_RESULTS)/5_1_grt.odb ] || \
	  { echo "route-resume: $(CTE_ROUTE_RESUME_ODB) is older than the global route"; exit 1; }
	rm -f $(CTE_STAMPS)/route $(CTE_RESULTS)/5_2_route.odb $(CTE_RESULTS)/5_route.odb
	$(if $(filter 0,$(CTE_ROUTE_RESUME_REPAIR)),cp $(CTE_ROUTE_RESUME_ODB) $(CTE_RESULTS)/5_2_route.odb, \
	  $(CTE_RUN)$(CTE_ROOT)/flow/scripts/route_repair.tcl CTE_ROUTE_RESUME=$(CTE_ROUTE_RESUME) \
	    RUN_LOG_NAME_STEM=5_2_route_resume)
	@[ -f $(CTE_RESULTS)/5_2_route.odb ] || { echo "route-resume: no 5_2_route.odb written"; exit 1; }
	$(CTE_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "route stage taken up from $(notdir $(CTE_ROUTE_RESUME_ODB)) (round $(CTE_ROUTE_RESUME), \
	  $(if $(filter 0,$(CTE_ROUTE_RESUME_REPAIR)),no further repair,rounds left repaired)) on $$(date -u '+%F %T') UTC" \
	  | tee $(CTE_REPORTS)/5_2_route_resumed.txt >> $(CTE_REPORTS)/5_2_repair_summary.txt
	@$(call cte_hash,$(CTE_STAMPS)/global-route,$(CTE_ROUTE_INPUTS),,$(NUM_CORES)) > $(CTE_STAMPS)/route
	@echo "route-resume: route stage stamped; make goes on with the route ECO"

# Repair what the routed repair left, on the extracted routed database, and
# fill again: one session a round, until the last one marks 5_4_eco_done. It
# reads the route stage's 5_2_route.odb and writes 5_route.odb, so a rerun
# starts from the route stage's result.
#
# A round that wrote its database 5_4_eco_N.odb gets 5_4_eco_N.hash, the
# stage's hash. A stage that stopped is taken up after the last round whose
# hash equals the stage's present one, so that a stop costs at most the
# round that it cut. Running a round drops the hashes of it and every later
# round.
CTE_ECO_ROUND_MARK = $(CTE_RESULTS)/5_4_eco_round_started
route-eco: route
	$(call cte_stage,route-eco,$(CTE_STAMPS)/route,$(CTE_ECO_INPUTS),,$(CTE_RESULTS)/5_route.odb, \
	  rm -f $(CTE_RESULTS)/5_4_eco_done && \
	  for round in $$(seq 1 $$(( $(CTE_ECO_ROUNDS) + 1 ))); do \
	    [ -f $(CTE_RESULTS)/5_4_eco_done ] && break; \
	    if [ -f $(CTE_RESULTS)/5_4_eco_$$round.odb ] && \
	       [ "$$(cat $(CTE_RESULTS)/5_4_eco_$$round.hash 2>/dev/null)" = "$$hash" ]; then \
	      echo "route-eco: round $$round taken as written: 5_4_eco_$$round.odb holds this stage's hash"; continue; \
	    fi; \
	    for later in $$(seq $$round $$(( $(CTE_ECO_ROUNDS) + 1 ))); do rm -f $(CTE_RESULTS)/5_4_eco_$$later.hash; done; \
	    touch $(CTE_ECO_ROUND_MARK); \
	    $(CTE_ECO_SETTINGS) CTE_ECO_ROUND=$$round $(CTE_RUN)$(CTE_ROOT)/flow/scripts/route_eco.tcl \
	      RUN_LOG_NAME_STEM=5_4_route_eco_$$round || exit 1; \
	    if [ ! -f $(CTE_RESULTS)/5_4_eco_done ] && [ $(CTE_RESULTS)/5_4_eco_$$round.odb -nt $(CTE_ECO_ROUND_MARK) ]; then \
	      echo "$$hash" > $(CTE_RESULTS)/5_4_eco_$$round.hash; \
	    fi; \
	  done && [ -f $(CTE_RESULTS)/5_4_eco_done ])

# Extract, time and stream out, then measure the routed tree
finish: route-eco
	$(call cte_stage,finish,$(CTE_STAMPS)/route-eco,$(CTE_FINISH_INPUTS),,$(CTE_RESULTS)/6_final.gds, \
	  $(CTE_ORFS_LATE) do-finish && $(CTE_ORFS_LATE) do-gds)
	$(call cte_stage,clock-report-final,$(CTE_STAMPS)/finish,$(CTE_CLOCK_INPUTS),,$(CTE_REPORTS)/6_clock_report.txt, \
	  $(CTE_RUN)$(CTE_ROOT)/scripts/clock_report.tcl CLOCK_ODB=$(CTE_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(CTE_RESULTS)/6_final_CORNER.spef CLOCK_REPORT=6_clock_report.txt RUN_LOG_NAME_STEM=6_2_clock_report)
	$(call cte_stage,worst-paths-final,$(CTE_STAMPS)/finish,$(CTE_ROOT)/scripts/worst_paths.tcl,,$(CTE_REPORTS)/6_worst_paths.txt, \
	  $(CTE_RUN)$(CTE_ROOT)/scripts/worst_paths.tcl PATHS_ODB=$(CTE_RESULTS)/6_final.odb \
	    PATHS_SPEF=$(CTE_RESULTS)/6_final_CORNER.spef PATHS_REPORT=6_worst_paths.txt RUN_LOG_NAME_STEM=6_3_worst_paths)

# Metal fill of the finished layout, in its GDS alone: the database and the
# parasitics hold none. metal_fill.drc writes the fill cells from the kit's
# filler rules, and merge_fill.py places them in the top cell. Sign-off does
# not read the filled GDS yet (runs/016-diesel-final-fill.rst).
CTE_FILL_INPUTS = $(addprefix $(CTE_ROOT)/flow/scripts/,metal_fill.drc merge_fill.py)
CTE_FILL_CELLS = $(CTE_RESULTS)/6_fill_cells.gds
CTE_FILLED_GDS = $(CTE_RESULTS)/6_final_fill.gds
cte_merge_fill = klayout -b -r $(CTE_ROOT)/flow/scripts/merge_fill.py -rd layout=$(1) -rd fill=$(2) -rd output=$(3) -rd top=cte_top

fill: finish
	$(call cte_stage,fill,$(CTE_STAMPS)/finish,$(CTE_FILL_INPUTS),,$(CTE_FILLED_GDS), \
	  mkdir -p $(CTE_LOGS) && \
	  klayout -b -r $(CTE_ROOT)/flow/scripts/metal_fill.drc -rd input=$(CTE_RESULTS)/6_final.gds \
	    -rd output=$(CTE_FILL_CELLS) -rd top=cte_top > $(CTE_LOGS)/6_10_metal_fill.log 2>&1 && \
	  $(call cte_merge_fill,$(CTE_RESULTS)/6_final.gds,$(CTE_FILL_CELLS),$(CTE_FILLED_GDS)))

# The merge must stop on a fill file that brings more than fill cells: here
# the layout itself
fill-fault: finish
	@mkdir -p $(CTE_LOGS)
	! $(call cte_merge_fill,$(CTE_RESULTS)/6_final.gds,$(CTE_RESULTS)/6_final.gds,$(CTE_RESULTS)/6_fill_fault.gds) \
	  > $(CTE_LOGS)/6_11_fill_fault.log 2>&1
	grep -q '^merge_fill: .* adds shapes to cte_top itself' $(CTE_LOGS)/6_11_fill_fault.log
	@echo "fill-fault: the merge stops on a fill file that is the layout itself"

# Write the feed points of the IR-drop check from the final database
power-sources: finish
	$(CTE_RUN)$(CTE_ROOT)/scripts/power_sources.tcl SOURCES_ODB=$(CTE_RESULTS)/6_final.odb \
	  SOURCES_FILE=$(CTE_ROOT)/signoff/cte.sources.toml RUN_LOG_NAME_STEM=6_8_power_sources

check-floorplan:
	$(CTE_RUN)$(CTE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

cell-count:
	$(CTE_RUN)$(CTE_ROOT)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=1_4_cell_count

flow-times:
	@for log in $(CTE_LOGS)/*.log; do \
	  printf '%-36s %s\n' "$$(basename $$log .log)" "$$(grep -h -o 'Elapsed time: [0-9:.]*' $$log | tail -1)"; \
	done

stage-usage:
	@printf '%-36s %12s %14s\n' log elapsed "peak memory"
	@for log in $(CTE_LOGS)/*.log; do \
	  line=$$(grep -h 'Elapsed time:' $$log | tail -1); \
	  [ -n "$$line" ] || continue; \
	  printf '%-36s %12s %11s MB\n' "$$(basename $$log .log)" \
	    "$$(echo "$$line" | sed 's/.*Elapsed time: \([0-9:.]*\).*/\1/')" \
	    "$$(( $$(echo "$$line" | sed 's/.*Peak memory: \([0-9]*\)KB.*/\1/') / 1024 ))"; \
	done

clean-flow:
	rm -rf $(CTE_WORK_HOME)/*/ihp-sg13g2/cte/$(FLOW_VARIANT) $(CTE_STAMPS)

include $(CTE_ROOT)/flow/route_eco.mk
include $(CTE_ROOT)/flow/views.mk
