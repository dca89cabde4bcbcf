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

# Write the timing model; the source latency stays outside it. Note that
# write_timing_model sets the derates aside, so the model holds the corner's
# nominal delays and the level above applies its own.
set_clock_latency -source 0 [all_clocks]
set lib_file $out_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# Turn the supply ports into power pins. The model lists them as plain
# inputs, which the netlist does not have.
set model [open $lib_file r]
set text [read $model]
close $model
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {![regsub $pin_pattern $text $pg_pin text]} {
    error "no supply pin $name in $lib_file"
  }
  append voltage_maps [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $voltage : 0}]]
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
set model [open $lib_file w]
puts -nonewline $model $text
close $model
puts "Wrote $lib_file"

# Write the abstract with obstructions over every used layer, and the
# constraints beside it, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  puts "Wrote $out_dir/$top.lef"
  foreach sdc [glob flow/sdc/*.sdc] {
    file copy -force $sdc $out_dir/${top}_[file tail $sdc]
  }
}
