# Salon-ITU routing
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/cts.odb
source flow/corners.tcl

# Time the built tree with the functional constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5

# Route signals on M2 to M7 and the tree on M4 to M7. M1 holds the cells'
# pins and rails, so it is left to pin access.
set_routing_layers -signal M2-M7 -clock M4-M7

# Restitch the scan chains in the tree's leaf order, then pad the hold
# misses that are left with delay cells, before any wire is routed. The
# platform bars the HB delay cells from repair, and they serve here only.
# One HB4xp67 gives 37 to 53 ps at FF on backend-5's extracted layout, so a
# stage counts as 40 ps; backend-5's 15 ps put two to three times the delay
# that hold needed in front of its 4,976 padded endpoints.
estimate_parasitics -placement
source flow/scan_out_gate.tcl
source flow/scan_order.tcl
order_chains_by_leaf $out_dir/scan_chains.txt 16
estimate_parasitics -placement
source flow/hold_pad.tcl
pad_hold_violations [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] 40 5 3
global_connect

# Estimate again after connecting the new cells' supplies. Without it the
# estimate from the global routes stops with EST-0104.
estimate_parasitics -placement

# Derate the lower layers' capacity most. M2 and M3 carry the pin escapes
# of every cell, which the global router does not count, and the detailed
# router's markers sit where the global routes fill them: on backend-7 the
# ten busiest 10 um bins read 0.89 to 0.94 of M2 and 0.73 to 0.89 of M3, and
# end-of-line keep-out on M2 was the largest marker type (1,824 of 6,336).
# With 0.45, 0.35, 0.2 and 0.05 the global routes left M5 to M7 at 19%, 17%
# and 2% of their capacity. On route-global-8 C's database (run
# route-global-9) these derates took the global routes' M2 demand from
# 415,156 to 250,704 gcell tracks (-40%) and M3's from 645,680 to 519,927
# (-19%), moving it to M5 and M6, for 1.4% more wire and no overflow; 0.8 on
# M2 took it down 60% for 2.4% more wire, and was not taken, since each wire
# moved up costs a via stack beside the pins. M6 is the only horizontal
# layer left over the SRAM row (the macros block M1 to M4).
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1

# Route globally. With backend-4's 10,407 hold pads, derates of 0.45 and
# 0.35 on M2 and M3 still overflowed after nine extra iterations of about a
# minute each; what overflow is left goes to the detailed router and into
# the summary.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out_dir/route_congestion.rpt

# Report slack at SS and FF from the global routes
proc report_slack {label} {
  global out_dir
  set summary [open $out_dir/route_summary.rpt a]
  foreach {scene side name} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
    puts $summary [format "%s %s_wns_%s_ps %.1f" $label $name $scene $worst]
    puts $summary [format "%s %s_tns_%s_ps %.1f" $label $name $scene $total]
  }
  close $summary
}
file delete $out_dir/route_summary.rpt
estimate_parasitics -global_routing
report_slack global_route

# Repair what the routed wires broke: setup by the SLVT swap as after the
# clock tree, then the worst endpoint by the resizer on the global routes'
# parasitics, then legalize and reroute the moved nets. Each swap round
# re-estimates the parasitics (about five minutes); the first took the worst
# slack from -169 to -122 ps and the second gained 8 ps more. The resizer's
# repair took run route-global-7 A's global routes from -134.0 to -55.8 ps
# in 100 moves, and the incremental route that follows kept that. Its last
# phase, a threshold swap over every critical cell, is skipped, as after the
# clock tree: on run route-global-7 B it took the worst slack from -34.8 to
# -55.2 ps.
#
# The scan case analysis is lifted for repair_design. Held at 0, scan_en and
# the scan_out gates' outputs are constant, and repair left their wires as
# they were: on backend-7 one scan_en branch reached all 17 scan_out gates
# across the die (1.43 ns of slew at SS), and each gate drove its port buffer
# over up to 150 um (0.78 ns).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
sta::redirect_file_begin $out_dir/route_drv_scan_free.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source flow/vt_swap.tcl
swap_failing_paths_to_slvt 1 24 global_routing
set repair_iterations [expr {[info exists ::env(ROUTE_REPAIR_ITERATIONS)] ? $::env(ROUTE_REPAIR_ITERATIONS) : 300}]
repair_timing -setup -repair_tns 0 -max_iterations $repair_iterations -skip_last_gasp \
  -skip_crit_vt_swap -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect
estimate_parasitics -global_routing
report_slack repaired

# Delay the clocks of the registers that still miss setup, where the paths
# they launch have the slack, then pad what misses hold on the global routes,
# macro pins included, with 10 ps to spare. Backend-7 lost 15 ps of setup and
# 5 ps of hold from its global routes to the extracted layout, and its worst
# hold endpoints, the ray-origin SRAM's write data pins (50 ps hold time),
# had no pad. An endpoint with less than 100 ps of setup slack gets no pad
# here. Padding every endpoint under 10 ps of hold instead took 4,577 cells
# and the worst setup slack to -103.9 ps.
source flow/useful_skew.tcl
global_route -start_incremental
delay_failing_captures 18 3 5 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] useful_skew
pad_hold_violations [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] 40 10 1 hold_pad_gr "" 100
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_pad.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slack padded

# Stop before detailed routing unless setup and hold are nearly met, by
# default within 5% of the clk period. On this design setup came out worse
# after detailed routing than on the global routes (backend-7: -27.7 ps at
# global route, -42.8 ps extracted), so a larger miss is not closed by
# routing. A database that misses is kept under
# another name for analysis, so that make does not take it for the stage's
# result.
set slack_limit [expr {[info exists ::env(ROUTE_SLACK_LIMIT_PS)] ? $::env(ROUTE_SLACK_LIMIT_PS) : 50}]
foreach {scene side} {ss max ff min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  if {$worst < -$slack_limit} {
    write_db $out_dir/route_global_missed.odb
    error [format "%s slack at %s is %.1f ps, below -%s ps: detailed routing not started" \
      $side $scene $worst $slack_limit]
  }
}

# The global routes are kept in the database, and detailed routing
# (flow/route_detail.tcl) starts from it in a session of its own, without the
# timing libraries and parasitics that this one holds.
write_db $out_dir/route_global.odb
report_design_area
puts [exec cat $out_dir/route_summary.rpt]
