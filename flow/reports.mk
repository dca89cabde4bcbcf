# Salon-ITU hand-off reports

REPORTS_DIR := $(FLOW_DIR)/reports
REPORT_SCRIPTS := check_floorplan region_utilization vt_share fanout_report stage_report clock_report
REPORT_FILES := $(REPORT_SCRIPTS:%=$(REPORTS_DIR)/%.rpt)
REPORT_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_ss.spef $(FLOW_DIR)/outline.tcl \
  flow/sdc/func.sdc flow/corners.tcl flow/port_window.tcl

.PHONY: reports
reports: $(REPORT_FILES)
	@tail -qn 1 $(REPORT_FILES)

# Run one report at a time. The stage and clock reports each hold the
# extracted parasitics, several GB, and may share the machine with routing.
.NOTPARALLEL: reports

# Hash the finished database instead of naming it as a prerequisite, so that
# the reports read a flow folder as it stands and never start the stages
# that built it. A missing input fails here.
$(REPORTS_DIR)/reports.hash: FORCE
	$(call hash_inputs,$(REPORT_INPUTS))

# Keep the whole output of every script. A failing one is kept as .failed
# and stops the target.
$(REPORTS_DIR)/%.rpt: scripts/%.tcl $(REPORTS_DIR)/reports.hash
	@rm -f $@ $@.failed
	@echo "report $* into $@"
	@CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final_ss.spef \
	  $(OPENROAD) $< > $@.partial 2>&1 || (tail -5 $@.partial; mv $@.partial $@.failed; exit 1)
	@mv $@.partial $@
	@tail -1 $@
