# Salon-ITU hand-off views and their read-back check

STA ?= sta -no_init -exit
CHECK_VIEWS_DIR ?= $(FLOW_DIR)/check_views
CHECK_VIEWS_THREADS ?= 2

# Views under test, each from the flow folder when left empty
CHECK_LEF ?=
CHECK_LIB_SS ?=
CHECK_LIB_FF ?=
CHECK_NETLIST ?=

HANDOFF_VIEWS := $(FLOW_DIR)/final.gds $(FLOW_DIR)/$(DESIGN_TOP).lef \
  $(FLOW_DIR)/$(DESIGN_TOP)_ss.lib $(FLOW_DIR)/$(DESIGN_TOP)_ff.lib $(FLOW_DIR)/final.v \
  $(FLOW_DIR)/final_ss.spef $(FLOW_DIR)/final_ff.spef \
  $(FLOW_DIR)/$(DESIGN_TOP)_func.sdc $(FLOW_DIR)/$(DESIGN_TOP)_shift.sdc

CHECK_VIEWS_ENV := FLOW_DIR=$(FLOW_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) THREADS=$(CHECK_VIEWS_THREADS) \
  CHECK_LEF=$(CHECK_LEF) CHECK_LIB_SS=$(CHECK_LIB_SS) CHECK_LIB_FF=$(CHECK_LIB_FF) CHECK_NETLIST=$(CHECK_NETLIST)

.PHONY: handoff check-views

# The block's own timing at each corner, once with the functional constraints
# as signed off and once as the model is written (no port drivers, no
# derates), each about 3 GB and 4 to 7 minutes. It is timed again only when the
# database, the parasitics, the functional constraints or the script change.
.PRECIOUS: $(CHECK_VIEWS_DIR)/block_%.hash
block_corner = $(firstword $(subst _, ,$(1)))

$(CHECK_VIEWS_DIR)/block_%.hash: FORCE
	$(call hash_inputs,scripts/check_views.tcl $(FLOW_DIR)/$(DESIGN_TOP)_func.sdc $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_$(call block_corner,$*).spef)

$(CHECK_VIEWS_DIR)/block_%.txt: $(CHECK_VIEWS_DIR)/block_%.hash
	@echo "timing the block ($*) into $(CHECK_VIEWS_DIR)/block_$*.log"
	@$(CHECK_VIEWS_ENV) CHECK_STEP=block CHECK_CORNER=$(call block_corner,$*) CHECK_CONSTRAINTS=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/block_$*.log 2>&1 \
	  || (tail -20 $(CHECK_VIEWS_DIR)/block_$*.log; exit 1)
	@grep -E "^(PASS|FAIL) " $(CHECK_VIEWS_DIR)/block_$*.log

BLOCK_TIMING := $(foreach corner,ss ff,$(foreach constraints,func model,$(CHECK_VIEWS_DIR)/block_$(corner)_$(constraints).txt))

# Read each view with the tool that takes it: the netlist and the abstract in
# OpenROAD, each corner's Liberty in OpenSTA around a top netlist. The check
# builds no view, so it runs on any flow folder as it stands. Every step runs
# even when an earlier one fails.
check-views: $(BLOCK_TIMING)
	@rm -f $(CHECK_VIEWS_DIR)/check_views_top.v $(CHECK_VIEWS_DIR)/compare_*.txt
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then echo "PASS view_file              $$view"; \
	  else echo "FAIL view_file              $$view is missing or empty"; failed=1; fi; \
	done; \
	for step in netlist lef; do \
	  echo "view check $$step"; \
	  $(CHECK_VIEWS_ENV) CHECK_STEP=$$step $(OPENROAD) scripts/check_views.tcl \
	    > $(CHECK_VIEWS_DIR)/$$step.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|view check) " $(CHECK_VIEWS_DIR)/$$step.log || failed=1; \
	done; \
	for corner in ss ff; do \
	  echo "view check liberty $$corner"; \
	  $(CHECK_VIEWS_ENV) CHECK_STEP=liberty CHECK_CORNER=$$corner $(STA) scripts/check_views.tcl \
	    > $(CHECK_VIEWS_DIR)/liberty_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|view check) " $(CHECK_VIEWS_DIR)/liberty_$$corner.log || failed=1; \
	  cat $(CHECK_VIEWS_DIR)/compare_$$corner.txt 2>/dev/null || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "VIEWS FAIL"; exit 1; fi; \
	echo "VIEWS PASS"

# Every hand-off view, built and read back
handoff: views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FLOW_DIR=$(FLOW_DIR)
