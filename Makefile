# Templemore-CTE

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

REVISION ?= base
# The diesel's sign-off adds the outline and pin comparison with the base
SIGNOFF_CONFIG = $(if $(filter diesel,$(REVISION)),signoff/cte-diesel.toml,signoff/cte.toml)
SIGNOFF_OUT = build/signoff
PLACED_DB = build/flow/results/ihp-sg13g2/cte/$(REVISION)/3_3_place_gp.odb

include flow/flow.mk

.PHONY: cte-run placed-timing ci cases model-check geometry-check geometry-check-fault bench xcheck function function-revisions early check-floorplan-fault signoff-function \
  scan-shift scan-shift-fault reset-skew signoff

# Bench cases from the reference model
cases:
	cd model && python3 gen_cases.py

model-check:
	python3 model/float_check.py

# The geometry unit alone against the specification's interpolation, and the
# same check on a faulty copy, which must fail
geometry-check:
	scripts/geometry_check.sh

geometry-check-fault:
	GEOMETRY_FAULT=1 scripts/geometry_check.sh

# Bench on the RTL outside signoff, for quick work
bench:
	scripts/run_bench.sh

# The four-state and reset skew checks take the revision's design description
CTE_DESIGN = designs/$(REVISION).json

xcheck:
	DESIGN=$(CTE_DESIGN) scripts/xcheck.sh

# Reset skew check of memory contents and registers (about 4 minutes on 4 cores)
reset-skew:
	DESIGN=$(CTE_DESIGN) scripts/reset_skew.sh

# Shift a pattern through every scan chain of a flow database
SCAN_DB ?= build/flow/results/ihp-sg13g2/cte/$(REVISION)/6_final.odb

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB)

# The shift check must fail on chain 3 alone when that chain is cut
scan-shift-fault:
	@mkdir -p build/scan
	scripts/scan_shift.sh --break-chain 3 $(SCAN_DB) > build/scan/fault.log 2>&1; cat build/scan/fault.log
	grep -qx 'scan_shift: failed chains: 3' build/scan/fault.log
	grep -qx 'SCAN FAIL' build/scan/fault.log

# Rebuild the revision to GDS, then sign it off and run the project's own checks.
# It takes hours and runs outside CI. Every step runs, and the target fails if any failed.
# SIGNOFF_JOBS sets sign-off's parallel checks: at 8 it takes about 35 GB, so
# beside a flow run give it fewer.
SIGNOFF_JOBS ?= 8
signoff: power-sources views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/cte-$(REVISION) || failed="$$failed signoff"; \
	$(CTE_RUN)$(CTE_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=$(CTE_RESULTS)/6_final.odb \
	  RUN_LOG_NAME_STEM=6_9_check_floorplan || failed="$$failed floorplan"; \
	for target in xcheck reset-skew scan-shift scan-shift-fault; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Function checks of the sign-off command: lock, design rules, bench, mutants and coverage
function:
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j 8 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function-$(REVISION)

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

# Function checks of both revisions, each in its own sign-off configuration
function-revisions:
	@failed=""; \
	for revision in base diesel; do \
	  $(MAKE) --no-print-directory function REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make function-revisions: failed:$$failed"; exit 1; fi; \
	echo "make function-revisions: both revisions passed"

# Everything that CI runs, in order
ci: model-check geometry-check geometry-check-fault xcheck reset-skew function-revisions place early check-floorplan-fault
