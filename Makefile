# Fujara-SFN build
SHELL := /bin/bash
CONFIG := signoff/fujara_sfn.toml

.PHONY: all ci bench mutants coverage function model-test four-state early signoff lock docs help \
  scan-flush four-state-netlist layout-targets macro-activity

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

ci: function model-test four-state flow early

# Checks of the final layout that the sign-off command does not make
scan-flush: $(OUT)/6_final.gds
	python3 scripts/scan_flush.py --netlist $(OUT)/6_final.v --chains $(OUT)/reports/scan_chains.json

four-state-netlist: $(OUT)/6_final.gds
	python3 scripts/four_state_reset.py --netlist $(OUT)/6_final.v --name final_netlist

layout-targets: $(OUT)/6_final.gds
	python3 scripts/layout_targets.py --db $(OUT)/6_final.odb --spef $(OUT)/objects/5_route.spef \
	  --sdc $(FUNC_SDC) --platform-dir $(PLATFORM_DIR) --threads $(FLOW_THREADS) --memory-limit-gb 8 --out $(OUT)/layout_targets

# Memory access rate behind the memories' power in the sign-off configuration
macro-activity:
	python3 scripts/macro_activity.py

# Every stage, the whole sign-off run and the own checks; each part runs even
# when an earlier one fails, and any failure fails the target
signoff: finish
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	for target in scan-flush four-state-netlist layout-targets check_floorplan macro-activity; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status
