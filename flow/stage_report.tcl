# Stage reports: worst paths, slack summary, cells and the SLVT share

# Write STAGE_timing.rpt and STAGE_summary.rpt into the flow folder from the
# parasitics in place
proc write_stage_reports {stage} {
  set out_dir $::env(FLOW_DIR)
  set block [ord::get_db_block]
  set timing_report $out_dir/${stage}_timing.rpt
  report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end > $timing_report
  report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
  report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

  set summary [open $out_dir/${stage}_summary.rpt w]
  foreach {scene side label} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
    puts $summary [format "%s_wns_%s_ps %.1f" $label $scene $worst]
    puts $summary [format "%s_tns_%s_ps %.1f" $label $scene $total]
  }
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $summary "setup_failing_endpoints $failing"

  # Count cells and area, taps and macros aside
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $summary
  puts [exec cat $out_dir/${stage}_summary.rpt]
}
