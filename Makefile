# Templemore-CTE

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

REVISION ?= base
SIGNOFF_CONFIG = signoff/cte.toml
SIGNOFF_OUT = build/signoff
PLACED_DB = build/flow/results/ihp-sg13g2/cte/$(REVISION)/3_3_place_gp.odb

include flow/flow.mk

.PHONY: cte-run placed-timing ci cases model-check bench xcheck function early check-floorplan-fault signoff-function

# Bench cases from the reference model
cases:
	cd model && python3 gen_cases.py

model-check:
	python3 model/float_check.py

# Bench on the RTL outside signoff, for quick work
bench:
	scripts/run_bench.sh

xcheck:
	scripts/xcheck.sh

# Function checks of the sign-off command: lock, design rules, bench and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j 8 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function-$(REVISION)

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) --early $(PLACED_DB) --out $(SIGNOFF_OUT)/early-$(REVISION)

# The floorplan check must fail on a database that breaks the plan
check-floorplan-fault: place
	scripts/check_floorplan_fault.sh

# Placed timing in the functional mode, with a setup repair probe (outside CI, about 25 minutes)
placed-timing: detail-place
	$(CTE_RUN)$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=3_10_placed_timing

# Run one OpenROAD script in the flow's setting: make cte-run SCRIPT=path STEM=log_name
cte-run:
	$(CTE_RUN)$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(STEM)

# Everything that CI runs, in order
ci: model-check xcheck function place early check-floorplan-fault
