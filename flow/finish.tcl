# Salon-ITU finishing
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/eco.odb
source flow/corners.tcl
set block [ord::get_db_block]

# Fill every row gap with plain fillers of both flavours, since a gap takes
# the implant of its neighbours. Decaps are left out, because they could
# break spacing to wires that are already routed.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# Rename each net that shares its name with an instance
# (flow/net_names.tcl); the ECO stage has done so already where it ran
source flow/net_names.tcl
rename_nets_named_as_instances

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out_dir/final.v

# Extract parasitics. The kit has one rule set, so both corners' files hold
# the same parasitics and differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $out_dir/final_$corner.spef
}

# Time the extracted layout, each corner from its own file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
set timing_report $out_dir/final_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $timing_report
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -scenes ff -path_delay min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 >> $timing_report
  report_clock_skew -setup -scenes $scene -digits 1 >> $timing_report
  report_clock_skew -hold -scenes $scene -digits 1 >> $timing_report
}

source flow/port_window.tcl
report_port_window $out_dir/final_port_window.rpt

set summary [open $out_dir/final_summary.rpt w]
foreach {scene side label} {ss max setup ff min hold} {
  set scene_object [sta::find_scene $scene]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
  puts $summary [format "%s_wns_%s_ps %.1f" $label $scene $worst]
  puts $summary [format "%s_tns_%s_ps %.1f" $label $scene $total]
}

# Count cells and area, fill, taps and macros aside
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
report_design_area
puts [exec cat $out_dir/final_summary.rpt]

# Draw the layout without the power grid. The viewer leaves out cells that
# are under a pixel wide, so draw large and shrink the picture afterwards.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/final_large.png
foreach width {800 640 480} {
  exec convert $out_dir/final_large.png -resize ${width}x -colors 32 $out_dir/final.png
  if {[file size $out_dir/final.png] < 200000} {
    break
  }
}
file delete $out_dir/final_large.png
puts "Layout picture [file size $out_dir/final.png] bytes"

# Stream the GDS with KLayout. The technology file lists the LEFs relative
# to the DEF's folder, or KLayout loses the vias with only a warning.
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_64x256.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $out_dir/final.lyt \
  --reference-dir $out_dir \
  --lef-files {*}$lefs
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# The kit ships no layout for the fakeram macros, so they stay empty cells
# with their LEF outline, and the merge is told to accept that.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=$out_dir/final.def \
  -rd in_files=[join $cell_gds { }] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$out_dir/final.lyt \
  -rd out_file=$out_dir/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS [file size $out_dir/final.gds] bytes"
