# Salon-ITU hand-off views
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set corner_tag [string toupper $corner]
set_thread_count $::env(THREADS)
read_db $out_dir/final.odb

# Read one corner only. With both loaded, the fast model takes the slow
# clock-to-output delays and hides hold at the next level up.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [list \
    asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $lib_dir/$lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Drop set_driving_cell from the functional constraints. The model would
# otherwise count the clock port's driver into every arc (about 25 ps), and
# the block's user sets its own drivers.
set source_sdc [open $::env(SDC_FILE) r]
set model_sdc_file $out_dir/views_$corner.sdc
set model_sdc [open $model_sdc_file w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc

# Time the extracted layout with the built tree
set ::clock_tree_built 1
read_sdc $model_sdc_file
read_spef $out_dir/final_$corner.spef

# Write the timing model; the source latency stays outside it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
puts "Wrote $out_dir/${top}_$corner.lib"

# Write the abstract with obstructions over every used layer, and the
# constraints beside it, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  puts "Wrote $out_dir/$top.lef"
  foreach sdc [glob flow/sdc/*.sdc] {
    file copy -force $sdc $out_dir/${top}_[file tail $sdc]
  }
}
