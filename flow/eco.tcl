# Salon-ITU timing ECO on the routed database
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/route.odb
source flow/corners.tcl
set block [ord::get_db_block]
source flow/net_names.tcl
rename_nets_named_as_instances

# Time the routed wires with the functional constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X

# Extract the wires and time each corner from the file, as finishing does
proc read_extracted {name} {
  global out_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}
read_extracted eco_routed

proc report_slack {label} {
  global out_dir
  set summary [open $out_dir/eco_summary.rpt a]
  foreach {scene side name} {ss max setup ss min hold ff min hold} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
    puts $summary [format "%s %s_wns_%s_ps %.1f" $label $name $scene $worst]
    puts $summary [format "%s %s_tns_%s_ps %.1f" $label $name $scene $total]
  }
  close $summary
}
file delete $out_dir/eco_summary.rpt
report_slack routed

# Record every net's pins, so that the nets the repair touches can be found
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $terms]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Gate any scan output that its stitching left ungated
# (flow/scan_out_gate.tcl). Take out the hold pads that endpoints within
# 20 ps of missing setup have beyond their hold need (a stage counts as the
# 55 ps that the slowest pad gives at the hold corner, and 10 ps of hold
# slack is kept): on backend-5's layout 268 of the 735 endpoints that missed
# setup at SS sat behind pad chains with 60 to 165 ps of hold slack. Split
# the clock nets whose register pins have too much slew, and take the
# useful-skew stages off clock gates where setup allows
# (flow/eco_clock.tcl). Then repair slew and capacitance with the scan case
# analysis lifted, as the routing stage does, with 10% to spare for the new
# wires; repair setup by the resizer (sizing, pin swaps, cloning and load
# splitting on the critical paths), then swap the paths that still fail to
# SLVT and delay the clocks of registers that still miss setup where their
# launched paths allow, all against a setup margin of ECO_SETUP_MARGIN_PS;
# and pad hold at every corner loaded, first
# with the large delay cells where setup has 100 ps to spare, then with
# small buffers where it has 40, both against a hold margin of
# ECO_HOLD_MARGIN_PS. The margins are added to the clock's uncertainty
# while the edits run, since the routes that follow will differ from these
# extracted wires by a few picoseconds. The resizer runs while it can: it
# times the extracted wires and the nets it changes by wire load, and is not
# called again after the SLVT swap and the clock edits.
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Global routing of the changed nets takes the routing stage's layer
# adjustments (flow/route.tcl) and, as there, leaves overflow to the
# detailed router: without it the changed nets of the first run on
# backend-9 (4,388) stopped it with GRT-0232
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1
global_route -start_incremental
source flow/scan_out_gate.tcl
puts "Gated [gate_scan_outputs 17] scan outputs"
source flow/hold_pad.tcl
trim_hold_pads 55 10 20
source flow/eco_clock.tcl
puts "Clock nets split: [split_slow_clock_nets $::env(ECO_CLOCK_SLEW_PS) clock_split_eco]"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks clk]
repair_timing -setup -skip_last_gasp -max_passes 20
report_slack setup_repaired
source flow/vt_swap.tcl
swap_failing_paths_to_slvt 5 24 ""
source flow/useful_skew.tcl
delay_failing_captures 18 3 5 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] useful_skew_eco
trim_gate_skew 23 5
set_clock_uncertainty -setup 30 [get_clocks clk]

# Lock every cell that the edits so far left in place and as it was, so that
# legalization moves only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_masters $name]
      && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_clock_uncertainty -hold [expr {8 + $hold_margin}] [get_clocks clk]
pad_hold_violations [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] 40 5 3 hold_pad_eco "" 100
pad_hold_violations [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 8 2 3 hold_buf_eco "" 40
set_clock_uncertainty -hold 8 [get_clocks clk]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, or of every
# signal net where ECO_REROUTE is all. Every net keeps its guides: the
# router can move a kept net off a marker only inside them.
set reroute_all [expr {$::env(ECO_REROUTE) eq "all"}]
set rerouted 0
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]}]
  if {$changed || $reroute_all} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$changed} {
    incr rerouted
    lappend changed_nets $net
  }
}
puts "Changed nets: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_congestion.rpt
global_connect
report_slack edited
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $out_dir/eco_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out_dir/eco_timing.rpt
source flow/port_window.tcl
report_port_window $out_dir/eco_port_window.rpt

# Count the changed nets that global routing left without guides, which the
# detailed router would skip
set unguided 0
foreach net $changed_nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}

# Detailed routing runs in a session of its own (flow/route_detail.tcl, from
# eco_edit.odb), without the timing libraries and parasitics that this one
# holds
set summary [open $out_dir/eco_summary.rpt a]
puts $summary "changed_nets $rerouted"
puts $summary "changed_nets_without_guides $unguided"
puts $summary "reroute $::env(ECO_REROUTE)"
close $summary
write_db $out_dir/eco_edit.odb
puts [exec cat $out_dir/eco_summary.rpt]
