# Salon-ITU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# Timing-driven placement spent over an hour in its first timing iteration on
# the full design, so placement is routability-driven only
PLACE_TIMING_DRIVEN ?= 0
PLACE_REPAIR ?= 1
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3

# Design sources from design.json
json_field = $(shell $(PYTHON) -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(v) if isinstance(v, list) else v)')
DESIGN_TOP := $(call json_field,top)
RTL_FILES := $(call json_field,files)
RTL_INCLUDES := $(call json_field,inc)
SDC_FILE ?= flow/sdc/func.sdc
SDC_MODES ?= func shift

export THREADS PLACE_TIMING_DRIVEN PLACE_REPAIR FLOW_DIR PLATFORM_DIR DESIGN_TOP RTL_FILES RTL_INCLUDES SDC_FILE

.PHONY: all synth floorplan pdn place ci-flow clean-flow cases model-test unit bench ci signoff own-checks own-checks-bad FORCE
all: place

# ---------------------------------------------------------------------------
# Flow stages. Each stage reads the previous checkpoint and runs again only
# when the content of its inputs changes: its .hash file is rewritten only
# when the digest of its inputs differs from the one it holds.

define hash_inputs
	@mkdir -p $(dir $@)
	@(sha256sum $(1) | sed 's| .*/| |'; echo "$(2)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

SYNTH_INPUTS := flow/synth.tcl flow/abc.script flow/clock_gate.v $(DESIGN_JSON) $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/corners.tcl $(FLOW_DIR)/synth.v
PDN_INPUTS := flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
PLACE_INPUTS := flow/place.tcl flow/vt_swap.tcl flow/fanout.tcl flow/corners.tcl flow/pins.tcl $(SDC_FILE) $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.v FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.odb FORCE
	$(call hash_inputs,$(PDN_INPUTS))
$(FLOW_DIR)/place.hash: $(FLOW_DIR)/pdn.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS),timing_driven=$(PLACE_TIMING_DRIVEN) repair=$(PLACE_REPAIR))

# Run a stage into its log, show the log's tail if it fails
define run_stage
	@rm -f $@
	@echo "running $(1) into $(FLOW_DIR)/$(2).log"
	@$(1) > $(FLOW_DIR)/$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/$(2).log; exit 1)
	@test -s $@
endef

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(FLOW_DIR)/synth_area.rpt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@cat $(FLOW_DIR)/floorplan.rpt

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)
	@grep -E "PSM-0040" $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	@test ! -f $(FLOW_DIR)/place_summary.rpt || cat $(FLOW_DIR)/place_summary.rpt

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# ---------------------------------------------------------------------------
# CI: the flow through global placement, then the constraint checks in every
# mode and the floorplan check on the placed database.

ci-flow: $(FLOW_DIR)/place.odb
	@for mode in $(SDC_MODES); do \
	  SDC_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(FLOW_DIR)/check_constraints_$$mode.log; \
	done
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/region_utilization.tcl 2>&1 | tee $(FLOW_DIR)/region_utilization.log

clean-flow:
	rm -rf $(FLOW_DIR)

# Stages after placement, the hand-off reports
include flow/backend.mk
include flow/reports.mk
include flow/views.mk

# ---------------------------------------------------------------------------
# Checks. The sign-off command judges; each --out folder is emptied by its run.

SIGNOFF := signoff run signoff/salon_itu.toml
CI_FLOW_DIR := build/ci

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

unit:
	tests/unit/run_unit.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The test command: model self-tests, the bench with coverage and mutants, the
# flow through global placement with its checks, the early sign-off on the
# placed database, the four-state reset check and the random-start run. The function checks run
# beside synthesis and placement, and the early sign-off beside the flow's
# checks. Each part writes its own log in build/ci_logs, which is printed when
# the part ends, and the target fails when any part failed.
# The sign-off command starts a simulation or proof on every core it can use,
# so taskset keeps the function checks off the first CI_FLOW_CORES cores.
# Synthesis, a single thread on the critical path, then always has a core.
CI_LOG_DIR := build/ci_logs
CI_FLOW_ARGS := FLOW_DIR=$(CI_FLOW_DIR) PLACE_TIMING_DRIVEN=0 PLACE_REPAIR=0
CI_FLOW_CORES ?= 2
# Reach make through a variable, so that make -n ci prints these steps and
# runs none of them
CI_MAKE = $(MAKE) --no-print-directory
ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); \
	check_cores=$(CI_FLOW_CORES)-$$(($$(nproc) - 1)); \
	declare -A parts started; failed=0; \
	start() { \
	  echo "ci: starting $$1, log in $(CI_LOG_DIR)/$$1.log"; \
	  "$${@:2}" > $(CI_LOG_DIR)/$$1.log 2>&1 & \
	  parts[$$!]=$$1; started[$$1]=$$SECONDS; \
	}; \
	start model taskset -c $$check_cores $(PYTHON) model/test_model.py; \
	start function taskset -c $$check_cores $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci; \
	start four_state taskset -c $$check_cores scripts/four_state_reset.sh; \
	start random_start taskset -c $$check_cores scripts/random_start.sh; \
	start place $(CI_MAKE) place $(CI_FLOW_ARGS) THREADS=8; \
	while [ $${#parts[@]} -gt 0 ]; do \
	  wait -n -p pid "$${!parts[@]}" && status=0 || status=$$?; \
	  part=$${parts[$$pid]}; unset "parts[$$pid]"; \
	  cat $(CI_LOG_DIR)/$$part.log; \
	  elapsed=$$((SECONDS - started[$$part])); \
	  if [ $$status -ne 0 ]; then \
	    echo "ci: $$part FAILED with exit status $$status after $$elapsed s"; \
	    failed=1; \
	  else \
	    echo "ci: $$part passed after $$elapsed s"; \
	  fi; \
	  if [ $$part = place ] && [ $$status -eq 0 ]; then \
	    start flow_checks $(CI_MAKE) ci-flow $(CI_FLOW_ARGS) THREADS=4; \
	    start early $(SIGNOFF) --early $(CI_FLOW_DIR)/place.odb --out build/signoff/ci_early; \
	  elif [ $$part = place ]; then \
	    echo "ci: flow checks and early sign-off not run, because placement failed"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

# The whole flow to GDS and views, the sign-off command on every group, then
# the project's own checks of what the command does not measure. Each own
# check runs even when an earlier one fails, and the target fails if any did.
signoff: views
	$(SIGNOFF) -D flow=$(FLOW_DIR) --out build/signoff/salon_itu
	$(MAKE) own-checks

# Each own check on a broken copy of a good input from the flow folder; every
# one must fail
own-checks-bad:
	FLOW_DIR=$(FLOW_DIR) tests/own_checks/run_bad_inputs.sh

own-checks:
	@failed=0; \
	for script in check_floorplan region_utilization stage_report fanout_report vt_share clock_report; do \
	  echo "own check $$script"; \
	  CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final_ss.spef \
	    $(OPENROAD) scripts/$$script.tcl > $(FLOW_DIR)/$$script.log 2>&1 || failed=1; \
	  tail -1 $(FLOW_DIR)/$$script.log; \
	done; \
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt || failed=1; \
	scripts/four_state_reset.sh $(FLOW_DIR)/final.v || failed=1; \
	exit $$failed
