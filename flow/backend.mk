# Salon-ITU stages after placement: setup repair, scan, clock tree, routing,
# finishing and views

PLACE_REPAIR_INPUTS := flow/place_repair.tcl flow/stage_report.tcl flow/corners.tcl $(SDC_FILE) $(FLOW_DIR)/place.odb
SCAN_INPUTS := flow/scan.tcl flow/scan_out_gate.tcl flow/corners.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/place_repair.odb
CTS_INPUTS := flow/cts.tcl flow/clock_balance.tcl flow/port_window.tcl flow/vt_swap.tcl flow/corners.tcl $(SDC_FILE) $(FLOW_DIR)/scan.odb
ROUTE_GLOBAL_INPUTS := flow/route.tcl flow/useful_skew.tcl flow/vt_swap.tcl flow/scan_order.tcl flow/scan_out_gate.tcl flow/hold_pad.tcl flow/corners.tcl $(SDC_FILE) $(FLOW_DIR)/cts.odb
ROUTE_INPUTS := flow/route_detail.tcl $(FLOW_DIR)/route_global.odb
ECO_INPUTS := flow/eco.tcl flow/eco_clock.tcl flow/net_names.tcl flow/route_detail.tcl flow/scan_out_gate.tcl flow/vt_swap.tcl flow/useful_skew.tcl flow/hold_pad.tcl flow/corners.tcl $(SDC_FILE) $(FLOW_DIR)/route.odb
FINISH_INPUTS := flow/finish.tcl flow/net_names.tcl flow/corners.tcl $(SDC_FILE) $(FLOW_DIR)/eco.odb
VIEWS_INPUTS := flow/views.tcl $(sort $(wildcard flow/sdc/*.sdc)) $(FLOW_DIR)/final.odb

# Four threads outside detailed routing. Detailed routing holds the windows
# of a quarter of the die at a time (up to 47.8 GB), so it runs alone on all
# but one core, and its stage hashes hold the thread count because a route
# repeats exactly only at a fixed count.
BACKEND_THREADS ?= 4
ROUTE_THREADS ?= 14
# Run detailed routing under jemalloc (Debian's libjemalloc2), which returns
# each finished quarter's windows. The C library's allocator kept them and
# went 20 GB into swap.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_SLACK_LIMIT_PS ?= 50
# Iteration limit of detailed routing
ROUTE_END_ITER ?= 30
# ECO stage on the routed database (flow/eco.tcl), routed again by
# flow/route_detail.tcl in a session of its own. ECO=0 passes the routed
# database on unchanged. ECO_REROUTE=all drops every signal wire and routes
# the whole design from the kept global routes. ECO_REROUTE=nets drops only
# the changed nets' wires and keeps every net's guides, and has not routed
# to the end on this design (signoff/pending).
ECO ?= 1
ECO_REROUTE ?= all
# Margins that the ECO's edits add to the clk uncertainty, for the new routes
ECO_SETUP_MARGIN_PS ?= 8
ECO_HOLD_MARGIN_PS ?= 5
# Split a register's clock net above this slew at SS (about 52 ps at TT,
# against the sign-off limit of 60 ps there)
ECO_CLOCK_SLEW_PS ?= 70
# Move limits and slack margins of the setup repair after placement, the
# clock tree and global routing
PLACE_REPAIR_ITERATIONS ?= 300
PLACE_REPAIR_MARGIN_PS ?= 50
CTS_REPAIR_ITERATIONS ?= 300
CTS_REPAIR_MARGIN_PS ?= 30
ROUTE_REPAIR_ITERATIONS ?= 300
export ROUTE_SLACK_LIMIT_PS ROUTE_THREADS ROUTE_END_ITER ROUTE_REPAIR_ITERATIONS
export PLACE_REPAIR_ITERATIONS PLACE_REPAIR_MARGIN_PS CTS_REPAIR_ITERATIONS CTS_REPAIR_MARGIN_PS

.PHONY: place_repair scan cts route_global route eco-edit eco finish views

$(FLOW_DIR)/place_repair.hash: $(FLOW_DIR)/place.odb FORCE
	$(call hash_inputs,$(PLACE_REPAIR_INPUTS),iterations=$(PLACE_REPAIR_ITERATIONS) margin=$(PLACE_REPAIR_MARGIN_PS))
$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/place_repair.odb FORCE
	$(call hash_inputs,$(SCAN_INPUTS))
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/scan.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS),iterations=$(CTS_REPAIR_ITERATIONS) margin=$(CTS_REPAIR_MARGIN_PS))
$(FLOW_DIR)/route_global.hash: $(FLOW_DIR)/cts.odb FORCE
	$(call hash_inputs,$(ROUTE_GLOBAL_INPUTS),slack_limit=$(ROUTE_SLACK_LIMIT_PS) iterations=$(ROUTE_REPAIR_ITERATIONS))
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/route_global.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),threads=$(ROUTE_THREADS) end_iter=$(ROUTE_END_ITER))
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS),eco=$(ECO) reroute=$(ECO_REROUTE) threads=$(ROUTE_THREADS) route_end_iter=$(ROUTE_END_ITER) setup_margin=$(ECO_SETUP_MARGIN_PS) hold_margin=$(ECO_HOLD_MARGIN_PS) clock_slew=$(ECO_CLOCK_SLEW_PS))
$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/eco.odb FORCE
	$(call hash_inputs,$(FINISH_INPUTS))
$(FLOW_DIR)/views.hash: $(FLOW_DIR)/final.odb FORCE
	$(call hash_inputs,$(VIEWS_INPUTS))

$(FLOW_DIR)/place_repair.odb: $(FLOW_DIR)/place_repair.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/place_repair.tcl,place_repair)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/scan.tcl,scan)
	@tail -2 $(FLOW_DIR)/scan.rpt

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl,cts)
	@grep -E "_ps " $(FLOW_DIR)/cts_summary.rpt

$(FLOW_DIR)/route_global.odb: $(FLOW_DIR)/route_global.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl,route_global)
	@cat $(FLOW_DIR)/route_summary.rpt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	@test -r $(JEMALLOC) || (echo "detailed routing needs $(JEMALLOC) (libjemalloc2)"; exit 1)
	$(call run_stage,LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/route_detail.tcl,route)
	@cat $(FLOW_DIR)/route_detail_summary.rpt

# ECO=0 passes the routed database on unchanged, for a run that has to reach
# the GDS first
ECO_ENV := ECO_REROUTE=$(ECO_REROUTE) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS)
$(FLOW_DIR)/eco_edit.odb: $(FLOW_DIR)/eco.hash
ifeq ($(ECO),0)
	cp $(FLOW_DIR)/route.odb $@
	echo "eco skipped: ECO=0" > $(FLOW_DIR)/eco_summary.rpt
else
	$(call run_stage,LD_PRELOAD=$(JEMALLOC) THREADS=$(BACKEND_THREADS) $(ECO_ENV) $(OPENROAD) flow/eco.tcl,eco)
endif
	@cat $(FLOW_DIR)/eco_summary.rpt
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_edit.odb
ifeq ($(ECO),0)
	cp $< $@
else
	@test -r $(JEMALLOC) || (echo "detailed routing needs $(JEMALLOC) (libjemalloc2)"; exit 1)
	$(call run_stage,LD_PRELOAD=$(JEMALLOC) ROUTE_IN=eco_edit.odb ROUTE_OUT=eco.odb ROUTE_REPORT=eco $(OPENROAD) flow/route_detail.tcl,eco_route)
	@cat $(FLOW_DIR)/eco_detail_summary.rpt
endif

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl,finish)
	@cat $(FLOW_DIR)/final_summary.rpt

# One session for each corner's timing model; the slow one also writes the
# abstract and the constraint copies
$(FLOW_DIR)/$(DESIGN_TOP)_ss.lib: $(FLOW_DIR)/views.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) VIEW_CORNER=ss $(OPENROAD) flow/views.tcl,views_ss)
$(FLOW_DIR)/$(DESIGN_TOP)_ff.lib: $(FLOW_DIR)/views.hash
	$(call run_stage,THREADS=$(BACKEND_THREADS) VIEW_CORNER=ff $(OPENROAD) flow/views.tcl,views_ff)

place_repair: $(FLOW_DIR)/place_repair.odb
scan: $(FLOW_DIR)/scan.odb
cts: $(FLOW_DIR)/cts.odb
route_global: $(FLOW_DIR)/route_global.odb
route: $(FLOW_DIR)/route.odb
eco-edit: $(FLOW_DIR)/eco_edit.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb
views: $(FLOW_DIR)/$(DESIGN_TOP)_ss.lib $(FLOW_DIR)/$(DESIGN_TOP)_ff.lib
