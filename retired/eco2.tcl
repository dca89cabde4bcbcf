# Not part of the build: the layout does not use this second ECO round.
# It runs at commit c1f6fcd, where it is flow/eco2.tcl and make runs it with
# ECO2=1 (make eco2-edit eco2).
# Salon-ITU second ECO round, on the routed database of the first
#
# Backend-10, the first round on backend-9 routed again in whole, left a
# handful of misses whose causes the first round's session could not see:
# its new nets carried no wires while it timed them, so a split clock leaf
# arrived 56 ps later after routing than the edits had assumed (the worst
# hold endpoint, -20.9 ps at FF); 26 of its hold pads at the micromap
# cache's write-data pins stood 75 um from their drivers and kept 0.44 ns
# of slew; and six register clock pins kept over 60 ps of slew at TT behind
# leaves whose sinks lie far apart. This round reads eco.odb and times its
# extracted wires. The resizer's slew and setup repairs run first, on those
# wires, and estimate the nets they change themselves. The edits that follow
# are made in the database, and after each group of them the wires of the
# nets they changed are estimated from placement (the unchanged nets keep
# their extracted wires), so that every later edit sees them. The resizer
# is not called after them: it refuses to start (EST-0104) while the
# estimator holds nets that database edits changed. The session runs
# without jemalloc, under which the placement estimate crashed (signal 11
# in LibertyPort::capacitance) on this database.
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/eco.odb
source flow/corners.tcl
set block [ord::get_db_block]
source flow/net_names.tcl
rename_nets_named_as_instances

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal M2-M7 -clock M4-M7
# Placement estimates first, so that the estimator is set up for the changed
# nets; the extracted wires then replace them on every net the SPEF holds
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco2_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/eco2_routed.spef
}

source flow/eco_round2.tcl
file delete $out_dir/eco2_summary.rpt
record_figures $out_dir/eco2_summary.rpt routed
remember_nets

set setup_margin $::env(ECO2_SETUP_MARGIN_PS)
set hold_margin $::env(ECO2_HOLD_MARGIN_PS)
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1
global_route -start_incremental

# Slew and capacitance first, on the extracted wires, with the scan case
# analysis lifted as in the routing stage and 10% to spare. The hold pads
# can't be kept from resizing: with them dont_touch, the resizer can't
# buffer the nets into them either (RSZ-3006). The hold padding below
# restores what resizing takes from hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
record_figures $out_dir/eco2_summary.rpt repaired

# Setup by the resizer against the margin, while no database edit has been
# made, since it refuses to start once one has; the nets it changes it
# estimates itself. Without it, a trial of this round whose setup edits were
# the SLVT swaps and useful skew alone left five of u_hit_commit's park send
# registers (send_at_read) up to 4.8 ps short.
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks clk]
repair_timing -setup -skip_last_gasp -max_passes 20
set_clock_uncertainty -setup 30 [get_clocks clk]
record_figures $out_dir/eco2_summary.rpt setup_repaired

# Clock leaves by sink cluster (flow/eco_round2.tcl)
puts "Clock cluster copies: [split_clock_clusters $::env(ECO2_CLOCK_SLEW_PS) $::env(ECO2_CLOCK_RADIUS_UM) clock_cluster_eco2]"
estimate_changed_nets

# Useful skew that the first round put on port registers, as far as their
# setup allows, then setup at the margin: SLVT swaps and useful skew on the
# registers that still miss (flow/vt_swap.tcl, flow/useful_skew.tcl)
puts "Port register skew stages removed: [trim_port_skew 30 18 5]"
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks clk]
source flow/vt_swap.tcl
swap_failing_paths_to_slvt 5 24 ""
source flow/useful_skew.tcl
delay_failing_captures 18 3 5 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] useful_skew_eco2
set_clock_uncertainty -setup 30 [get_clocks clk]
estimate_changed_nets

# Lock the cells that the edits left in place, so that legalization moves
# only new and resized ones
lock_unchanged_cells

# Hold at the margin at both corners, large delay cells where setup has
# 100 ps to spare and small buffers where it has 40 (flow/hold_pad.tcl)
source flow/hold_pad.tcl
set_clock_uncertainty -hold [expr {8 + $hold_margin}] [get_clocks clk]
pad_hold_violations [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] 40 5 3 hold_pad_eco2 "" 100
pad_hold_violations [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 8 2 3 hold_buf_eco2 "" 40
# Once more on what the pads' estimated wires show
estimate_changed_nets
pad_hold_violations [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 8 2 2 hold_fix_eco2 "" 40

set_clock_uncertainty -hold 8 [get_clocks clk]
estimate_changed_nets

detailed_placement
unlock_cells
check_placement -verbose
estimate_changed_nets

# Drop the changed nets' wires, or every signal wire where ECO2_REROUTE is
# all, as in the first round; the route runs in a session of its own
set changed [drop_signal_wires [expr {$::env(ECO2_REROUTE) eq "all"}]]
puts "Changed nets: $changed"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco2_congestion.rpt
global_connect
record_figures $out_dir/eco2_summary.rpt edited
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/eco2_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $out_dir/eco2_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out_dir/eco2_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $out_dir/eco2_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/eco2_timing.rpt
source flow/port_window.tcl
report_port_window $out_dir/eco2_port_window.rpt
set summary [open $out_dir/eco2_summary.rpt a]
puts $summary "changed_nets $changed"
close $summary
write_db $out_dir/eco2_edit.odb
puts [exec cat $out_dir/eco2_summary.rpt]
