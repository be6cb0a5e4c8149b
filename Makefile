# Fujara-SFN build
SHELL := /bin/bash
CONFIG := signoff/fujara_sfn.toml

# Fix Python's string hashing, so that a set's order is the same in every
# build; the flow's scripts also sort wherever the order reaches a database
export PYTHONHASHSEED := 0

.PHONY: all ci bench mutants coverage function model-test four-state early signoff lock docs help \
  scan-flush four-state-netlist layout-targets macro-activity lane-report lane-fault model-fault floorplan-fault pin-order views views-publish latency build-record

all: flow

include flow/flow.mk
include flow/backend.mk
-include model/murphi/model.mk

help:
	@echo "make ci          checks run by continuous integration"
	@echo "make bench       testbench on the RTL through the sign-off command"
	@echo "make model-test  reference model unit tests"
	@echo "make model       Murphi models of the buffer ordering rules"
	@echo "make flow        synthesis, floorplan and placement"
	@echo "make early       constraints and taps on the placed database"
	@echo "make backend     scan, clock tree, routing and finish"
	@echo "make signoff     every stage, the whole sign-off run and the own layout checks"
	@echo "                 (release: RUN=name SIGNOFF_FLAGS=--release)"
	@echo "make lane-report lane skew to fwd_clk at the pins, SS and FF (RUN=name COMMIT=hash)"
	@echo "make lane-fault  the lane report on a slowed lane and on missing parasitics: both must fail"
	@echo "make model-fault the model check on a late lane arc and on a report without the models'"
	@echo "                 condition: both must fail, and the unchanged models must pass"
	@echo "make floorplan-fault the floorplan check on a narrowed outline and a changed width: both must fail"
	@echo "make pin-order   pin order view of the routed block (RUN=name COMMIT=hash)"
	@echo "make latency     emission latency by channel, mode and offset on the RTL and the final netlist"
	@echo "make views       hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC (RUN=name COMMIT=hash)"
	@echo "make build-record stage times, peak memory and checksums of the build"

# Sign-off groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

four-state:
	python3 scripts/four_state_reset.py

model-test:
	PYTHONPYCACHEPREFIX=build/model/pycache python3 -m pytest -q -p no:cacheprovider model

# Constraints and taps before routing
early: place
	signoff run $(CONFIG) --early $(OUT)/3_place.odb

ci: function model-test four-state flow early floorplan-fault

# Checks of the final layout that the sign-off command does not make
scan-flush: $(OUT)/6_final.gds
	python3 scripts/scan_flush.py --netlist $(OUT)/6_final.v --chains $(OUT)/reports/scan_chains.json

four-state-netlist: $(OUT)/6_final.gds
	python3 scripts/four_state_reset.py --netlist $(OUT)/6_final.v --name final_netlist

layout-targets: $(OUT)/6_final.gds
	python3 scripts/layout_targets.py --db $(OUT)/6_final.odb --spef $(OUT)/objects/5_eco.spef \
	  --sdc $(FUNC_SDC) --platform-dir $(PLATFORM_DIR) --threads $(FLOW_THREADS) --memory-limit-gb 8 --out $(OUT)/layout_targets

# Hand-off views and reports name the run and the commit that built the
# layout; give RUN=name for a recorded run
RUN ?= unrecorded
COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_VIEWS = fujara_sfn.lef fujara_sfn_SS.lib fujara_sfn_TT.lib fujara_sfn_FF.lib \
  fujara_sfn_func.sdc fujara_sfn_shift.sdc

# Lane skew to fwd_clk at the pins, with a copy in handoff/
lane-report: $(OUT)/6_final.gds
	$(MEASURE) $(OUT)/logs/lane_report.time python3 scripts/lane_skew.py --db $(OUT)/6_final.odb --spef $(OUT)/objects/5_eco.spef \
	  --sdc $(FUNC_SDC) --platform-dir $(PLATFORM_DIR) --threads $(FLOW_THREADS) --memory-limit-gb 8 \
	  --out $(OUT)/handoff --run $(RUN) --commit $(COMMIT) --copy-to handoff/lane_skew.txt

# The lane report on bad inputs: a lane moved out of its window in a copy of
# the final database, and missing parasitics
lane-fault: $(OUT)/6_final.gds
	tests/lane_fault/run.sh $(OUT) $(FUNC_SDC) $(PLATFORM_DIR) $(FLOW_THREADS)

# The model check on bad inputs: copies of the built models with one lane arc
# moved late, and a lane report without its figures under the models'
# condition. It reads the views and the lane report as make views left them.
model-fault:
	tests/model_fault/run.sh $(OUT)/handoff $(OUT)/handoff/lane_skew.json $(OUT)/model_fault $(FUNC_SDC)

# The floorplan check on a copy narrowed by one site and on a changed width
# setting: both must fail
floorplan-fault: $(OUT)/2_floorplan.odb
	tests/floorplan_fault/run.sh $(OUT)/2_floorplan.odb $(OUT)/floorplan_fault

# Pin order view of the routed block
pin-order: $(OUT)/6_final.gds
	openroad -python -no_splash -exit scripts/pin_order.py --db $(OUT)/6_final.odb \
	  --run $(RUN) --commit $(COMMIT) --out handoff/pin_order.txt

# Hand-off views of the final layout; the models are checked against the
# lane report
views: $(OUT)/6_final.gds lane-report
	$(MEASURE) $(OUT)/logs/views.time python3 scripts/handoff_views.py --out $(OUT) --run $(RUN) --commit $(COMMIT) --platform-dir $(PLATFORM_DIR) \
	  --threads $(FLOW_THREADS) --memory-limit-gb 8
	python3 scripts/check_lane_model.py --handoff $(OUT)/handoff --lanes $(OUT)/handoff/lane_skew.json

# Copy the small text views into handoff/ for committing
views-publish:
	cp $(addprefix $(OUT)/handoff/,$(HANDOFF_VIEWS)) handoff/

# Emission latency by channel, mode and offset, on the RTL and the final netlist
LATENCY_JOBS ?= 8
latency: $(OUT)/6_final.gds
	python3 scripts/latency_table.py --netlist $(OUT)/6_final.v --run-name "$(RUN)" --netlist-commit $(COMMIT) \
	  --netlist-ffts 0123 --netlist-guards 0123456 --netlist-jobs $(LATENCY_JOBS)

# Memory access rate behind the memories' power in the sign-off configuration
macro-activity:
	python3 scripts/macro_activity.py

# Every stage, the whole sign-off run and the own checks; each part runs even
# when an earlier one fails, and any failure fails the target. A release gives
# SIGNOFF_FLAGS=--release, so that its whole run applies the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory views || { echo "signoff: views failed"; status=1; }; \
	$(MEASURE) $(OUT)/logs/signoff.time signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-flush four-state-netlist layout-targets check_floorplan macro-activity pin-order build-record; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Stage times, peak memory and checksums of the build, for the run record
build-record:
	python3 scripts/build_record.py --out $(OUT) --run $(RUN) --commit $(COMMIT) --report $(OUT)/reports/build_record.txt
