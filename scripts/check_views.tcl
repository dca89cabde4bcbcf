# Salon-ITU hand-off view check

set step $::env(CHECK_STEP)
set flow_dir $::env(FLOW_DIR)
set check_dir $::env(CHECK_DIR)
set top $::env(DESIGN_TOP)
set failures 0
set checked 0
file mkdir $check_dir

proc rule {name passed detail} {
  global failures checked
  incr checked
  if {$passed} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  global failures checked step
  if {$failures > 0 || $checked == 0} {
    puts "view check $step: $failures of $checked rules failed"
    exit 1
  }
  puts "view check $step: all $checked rules passed"
  exit 0
}

# A count and the first few names of a list, for a rule's detail
proc count_names {items} {
  if {[llength $items] == 0} {
    return 0
  }
  return "[llength $items] ([join [lrange $items 0 4] {, }])"
}

# A view under test, from the flow folder unless the environment names another
proc view_file {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_platform_lefs {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef} {
    read_lef $lef_dir/$lef
  }
}

proc corner_cell_libs {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_tag [string toupper $corner]
  set libs {}
  foreach vt {LVT SLVT} {
    foreach lib [list \
      asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
      lappend libs $lib_dir/$lib
    }
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
  return $libs
}

# Nominal voltage and temperature from a Liberty header
proc library_conditions {file} {
  set channel [open $file r]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set conditions {}
  foreach key {nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      lappend conditions $key [expr {double($value)}]
    }
  }
  return $conditions
}

# Ports compared between the Liberty and the block: for each interface the
# valid or select input, one data input, one handshake output and one data
# output
set sample_ports {
  trv_cmd_valid trv_cmd_data[0] trv_cmd_ready trv_res_data[63]
  shd_ray_valid shd_ray_data[287] shd_ahit_valid shd_ahit_data[135]
  l1_rsp_valid l1_rsp_data[511] l1_req_valid l1_req_data[47]
  apb_psel apb_pwdata[0] apb_pready apb_prdata[31]
}

# A figure in the model's own terms, from a path end. Setup is the data delay
# from the port less the capture clock's delay plus the setup time, hold the
# reverse, and clock-to-output the arrival at the port after the launching
# edge at the clock port. Uncertainty and reconvergence credit stay out, as
# write_timing_model leaves them out.
proc path_figure {path_end kind} {
  if {$kind eq "clk_out_max" || $kind eq "clk_out_min"} {
    return [sta::time_sta_ui [$path_end data_arrival_time]]
  }
  set start [[$path_end path] start_path]
  set data_delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
  set clock_delay [$path_end target_clk_delay]
  if {$kind eq "setup"} {
    return [sta::time_sta_ui [expr {$data_delay - $clock_delay + [$path_end margin]}]]
  }
  return [sta::time_sta_ui [expr {$clock_delay - $data_delay + [$path_end margin]}]]
}

# Worst figures of a port over both edges and every capture clock
proc port_figures {port} {
  set pin [get_ports $port]
  set figures {}
  if {[get_property $pin direction] eq "input"} {
    foreach {kind side} {setup max hold min} {
      set worst ""
      foreach from {-rise_from -fall_from} {
        foreach path_end [find_timing_paths $from $pin -path_delay $side \
                            -group_path_count 1 -endpoint_path_count 1] {
          set figure [path_figure $path_end $kind]
          if {$worst eq "" || $figure > $worst} {
            set worst $figure
          }
        }
      }
      dict set figures $kind $worst
    }
  } else {
    foreach {kind side} {clk_out_max max clk_out_min min} {
      set worst ""
      foreach path_end [find_timing_paths -to $pin -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1] {
        set figure [path_figure $path_end $kind]
        if {$worst eq "" || ($side eq "max" && $figure > $worst) || ($side eq "min" && $figure < $worst)} {
          set worst $figure
        }
      }
      dict set figures $kind $worst
    }
  }
  return $figures
}

switch $step {
  netlist {
    set netlist [view_file CHECK_NETLIST $flow_dir/final.v]

    # Link the netlist on the platform's cells
    puts "reading $netlist"
    read_platform_lefs
    foreach lib [corner_cell_libs ss] {
      read_liberty $lib
    }
    if {[catch {read_verilog $netlist; link_design $top} message]} {
      rule netlist_link 0 $message
      finish
    }
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    rule netlist_link 1 "$top linked, $instances instances, $macros macros"

    # Count the cells against the final database's summary
    set summary_file $flow_dir/final_summary.rpt
    set cells ""
    if {[file exists $summary_file]} {
      set summary [open $summary_file r]
      regexp -line {^cells (\d+)} [read $summary] -> cells
      close $summary
    }
    rule netlist_cells [expr {$cells ne "" && $instances - $macros == $cells}] \
      "[expr {$instances - $macros}] cells, [expr {$cells eq {} ? {none} : $cells}] in $summary_file"

    # Read the shift-mode copy on the netlist; the functional one is read
    # with the parasitics
    foreach mode {func shift} {
      set copy $flow_dir/${top}_$mode.sdc
      set same [expr {![catch {exec cmp -s $copy flow/sdc/$mode.sdc}]}]
      rule sdc_copy_$mode $same "$copy equals flow/sdc/$mode.sdc"
    }
    set shift_copy $flow_dir/${top}_shift.sdc
    if {[catch {read_sdc $shift_copy} message]} {
      rule sdc_read_shift 0 $message
    } else {
      set periods {}
      foreach clock [all_clocks] {
        lappend periods [format "%s %.0f" [get_name $clock] [get_property $clock period]]
      }
      rule sdc_read_shift [expr {[llength $periods] == 2}] "clocks: [join $periods {, }]"
    }

    # Write the top netlist that places the block as one cell
    set source [open $netlist r]
    set header ""
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(wire|assign)\s} $line]
          || ([regexp {^\s*\S+\s+\S+\s+\(} $line] && ![regexp {^\s*module\s} $line])} {
        break
      }
      append header $line "\n"
    }
    close $source
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
    set port_names {}
    set lines {}
    foreach {match direction range name} $declarations {
      lappend port_names $name
      lappend lines "  [join [concat $direction [string trim $range] $name]];"
    }
    set connections {}
    foreach name $port_names {
      lappend connections "    .$name\($name\)"
    }
    set wrapper_file $check_dir/check_views_top.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module check_views_top ([join $port_names {, }]);"
    puts $wrapper [join $lines "\n"]
    puts $wrapper "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $wrapper "endmodule"
    close $wrapper
    set bits [llength [$block getBTerms]]
    rule top_netlist [expr {[llength $port_names] > 0}] \
      "[llength $port_names] ports ($bits bits) of $top in $wrapper_file"
    finish
  }

  lef {
    set lef [view_file CHECK_LEF $flow_dir/$top.lef]
    source $flow_dir/outline.tcl

    # Link the top netlist on the abstract
    puts "reading $lef"
    read_platform_lefs
    if {[catch {read_lef $lef} message]} {
      rule lef_read 0 $message
      finish
    }
    if {[catch {read_verilog $check_dir/check_views_top.v; link_design check_views_top} message]} {
      rule top_link 0 $message
      finish
    }
    set db [ord::get_db]
    set tech [$db getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [$db findMaster $top]
    if {$master eq "NULL"} {
      rule lef_size 0 "no macro $top in $lef"
      finish
    }
    set width [expr {round($outline_width * $dbu)}]
    set height [expr {round($outline_height * $dbu)}]
    set notch_x [expr {round($outline_notch_x * $dbu)}]
    set notch_y [expr {round($outline_notch_y * $dbu)}]
    rule lef_size [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] \
      "[$master getType] [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um"

    # Match every port of the netlist to a pin of the abstract
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    set connected {}
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connected [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    set unmatched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $connected $name] || [dict get $connected $name] ne [[$bterm getNet] getName]} {
        lappend unmatched $name
      }
    }
    set extra {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && ![dict exists $connected [$mterm getName]]} {
        lappend extra [$mterm getName]
      }
    }
    rule pins_match_netlist [expr {[llength $unmatched] == 0 && [llength $extra] == 0}] \
      "[llength [$block getBTerms]] netlist ports, [count_names $unmatched] without a pin,\
        [count_names $extra] pins not in the netlist"

    # Check each signal pin's edge and layer. Pins on the west and east
    # edges must be on a horizontal layer, on the north and south edges on a
    # vertical one, and no higher than M7.
    set sides {
      trv_* west l1_* north shd_* south clk south rst_n south
      apb_* east pclk east presetn east scan_* east test_mode east
    }
    set misplaced {}
    set layers {}
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      incr signal_pins
      set name [$mterm getName]
      set expected ""
      foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
          set expected $side
          break
        }
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      set good [expr {[llength $boxes] > 0}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        dict incr layers [$layer getName]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        switch $expected {
          west  { set on_edge [expr {$x1 == 0}] }
          east  { set on_edge [expr {$x2 == $width && $y2 <= $notch_y}] }
          south { set on_edge [expr {$y1 == 0}] }
          north { set on_edge [expr {$y2 == $height && $x2 <= $notch_x}] }
          default { set on_edge 0 }
        }
        set direction [expr {$expected in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        if {!$on_edge || [$layer getDirection] ne $direction || [$layer getRoutingLevel] > 7} {
          set good 0
        }
      }
      if {!$good} {
        lappend misplaced $name
      }
    }
    set layer_counts [lmap {name count} $layers {string cat $name " " $count}]
    rule pins_on_edges [expr {[llength $misplaced] == 0}] \
      "$signal_pins signal pins ([join $layer_counts {, }]), [count_names $misplaced] off their edge or layer"

    # Supply pins on the grid's top straps, clear of the notch
    set supply_layer M9
    set supplies {}
    set supply_types {}
    set supply_faults {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      lappend supply_types $type
      set straps 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr straps
          if {[[$box getTechLayer] getName] ne $supply_layer
              || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
            lappend supply_faults [$mterm getName]
          }
        }
      }
      lappend supplies "[$mterm getName] $type $straps"
    }
    rule supply_pins [expr {"POWER" in $supply_types && "GROUND" in $supply_types && [llength $supply_faults] == 0}] \
      "[join $supplies {, }] straps on $supply_layer, [llength $supply_faults] off it or in the notch"

    # Sample the notch every micron on each routing layer for an obstruction
    set obstructions [$master getObstructions]
    set open_layers {}
    set routing_layers 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      incr routing_layers
      set boxes {}
      foreach box $obstructions {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set covered 1
      for {set x $notch_x} {$x <= $width && $covered} {incr x $dbu} {
        for {set y $notch_y} {$y <= $height && $covered} {incr y $dbu} {
          set hit 0
          foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set hit 1
              break
            }
          }
          set covered $hit
        }
      }
      if {!$covered} {
        lappend open_layers [$layer getName]
      }
    }
    rule notch_obstructed [expr {$routing_layers > 0 && [llength $open_layers] == 0}] \
      "notch above x $outline_notch_x and y $outline_notch_y um, open on [count_names $open_layers] of $routing_layers routing layers"
    finish
  }

  block {
    set corner $::env(CHECK_CORNER)
    set constraints $::env(CHECK_CONSTRAINTS)
    set sdc_file $flow_dir/${top}_func.sdc
    set spef_file $flow_dir/final_$corner.spef

    # Leave out the port drivers for the model's conditions, as the views
    # stage does. set_drive would keep the driving cell.
    if {$constraints eq "model"} {
      set source [open $sdc_file r]
      set model_sdc_file $check_dir/model_$corner.sdc
      set model_sdc [open $model_sdc_file w]
      foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
          puts $model_sdc $line
        }
      }
      close $source
      close $model_sdc
      set sdc_file $model_sdc_file
    }

    # Time the block's own layout at one corner
    set_thread_count $::env(THREADS)
    puts "reading $flow_dir/final.odb"
    read_db $flow_dir/final.odb
    foreach lib [corner_cell_libs $corner] {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    puts "reading $sdc_file"
    if {[catch {read_sdc $sdc_file} message]} {
      rule sdc_read 0 $message
      finish
    }
    puts "reading $spef_file"
    if {[catch {read_spef $spef_file} message]} {
      rule spef_read 0 $message
      finish
    }

    # Drop the derates for the model's conditions; write_timing_model sets
    # them aside too
    if {$constraints eq "model"} {
      unset_timing_derate
    }

    # Time each sampled port and keep its worst paths
    set path_report $check_dir/block_${corner}_${constraints}_paths.rpt
    set result_file $check_dir/block_${corner}_${constraints}.txt
    file delete $path_report
    set output [open $result_file w]
    set missing {}
    foreach port $sample_ports {
      puts "timing $port at $corner with the $constraints constraints"
      dict for {kind value} [port_figures $port] {
        if {$value eq ""} {
          lappend missing "$port $kind"
        } else {
          puts $output [format "%s %s %.2f" $port $kind $value]
        }
      }
      set direction [get_property [get_ports $port] direction]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      report_checks $side [get_ports $port] -path_delay min_max -format full_clock_expanded >> $path_report
    }
    close $output
    rule block_paths [expr {[llength $missing] == 0}] \
      "[llength $sample_ports] ports timed into $result_file, [count_names $missing] without a path"
    finish
  }

  liberty {
    set corner $::env(CHECK_CORNER)
    set lib_file [view_file CHECK_LIB_[string toupper $corner] $flow_dir/${top}_$corner.lib]

    # Compare the model's conditions with the platform's cells at the corner
    set reference [library_conditions [lindex [corner_cell_libs $corner] 1]]
    set conditions [library_conditions $lib_file]
    rule lib_conditions [expr {[llength $reference] == 4 && $conditions eq $reference}] \
      "$lib_file: $conditions, $corner cells: $reference"

    # Find the supply pins, which OpenSTA keeps apart from the signal pins
    set channel [open $lib_file r]
    set supplies [regexp -all -inline {pg_pin\("(\w+)"\)\s*\{[^\}]*pg_type\s*:\s*(\w+)} [read $channel]]
    close $channel
    set supply_types {}
    foreach {match name type} $supplies {
      lappend supply_types $type
    }
    rule lib_supply_pins [expr {"primary_power" in $supply_types && "primary_ground" in $supply_types}] \
      "pg_pin groups: [join [lmap {match name type} $supplies {string cat $name " " $type}] {, }]"

    # Link the top netlist on the model
    puts "reading $lib_file"
    if {[catch {read_liberty $lib_file} message]} {
      rule lib_read 0 $message
      finish
    }
    if {[catch {read_verilog $check_dir/check_views_top.v; link_design check_views_top} message]} {
      rule top_link 0 $message
      finish
    }
    set cell [get_lib_cells */$top]
    rule lib_cell [expr {[llength $cell] == 1}] "[llength $cell] cells named $top"

    # Match the netlist's ports to the model's signal pins by name and direction
    set model_pins {}
    foreach lib_pin [get_lib_pins */$top/*] {
      if {![$lib_pin is_bus]} {
        dict set model_pins [get_name $lib_pin] [get_property $lib_pin direction]
      }
    }
    set mismatched {}
    foreach port [get_ports *] {
      set name [get_name $port]
      if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne [get_property $port direction]} {
        lappend mismatched $name
      }
      dict unset model_pins $name
    }
    set extra [dict keys $model_pins]
    rule pins_match_netlist [expr {[llength $mismatched] == 0 && [llength $extra] == 0}] \
      "[llength [get_ports *]] netlist ports, [count_names $mismatched] missing or turned,\
        [count_names $extra] model pins not in the netlist"

    # Time the block as one cell with the port budgets
    read_sdc scripts/check_views.sdc

    # Compare each sampled port with the block's own figures at the corner.
    # The model leaves out derates and port drivers, so the block's figures
    # without them must agree within 2 ps, which covers the interpolation of
    # the output tables at the 3 fF load. The figures with the signed-off
    # constraints are listed; their difference is the share that the level
    # above must cover with its own derates and drivers.
    set tolerance_ps 2.0
    set block_figures {}
    foreach constraints {func model} {
      set block_file $check_dir/block_${corner}_$constraints.txt
      set count 0
      if {[file exists $block_file]} {
        set input [open $block_file r]
        foreach line [split [string trim [read $input]] "\n"] {
          if {[llength $line] != 3} {
            rule block_figures 0 "unparsed line in $block_file: $line"
            finish
          }
          lassign $line port kind value
          dict set block_figures $port $kind $constraints $value
          incr count
        }
        close $input
      }
      rule block_figures_$constraints [expr {$count > 0}] "$count figures in $block_file"
    }

    set table $check_dir/compare_$corner.txt
    set output [open $table w]
    set header [format "%-18s %-6s %-12s %9s %9s %9s %9s %9s" \
                  port corner figure Liberty func model Lib-func Lib-model]
    puts $header
    puts $output $header
    set outside {}
    foreach port $sample_ports {
      if {![dict exists $block_figures $port]} {
        lappend outside "$port none"
        continue
      }
      set figures [port_figures $port]
      dict for {kind values} [dict get $block_figures $port] {
        if {![dict exists $values func] || ![dict exists $values model]} {
          lappend outside "$port $kind"
          continue
        }
        set value [dict get $values func]
        set model_value [dict get $values model]
        set lib_value [expr {[dict exists $figures $kind] ? [dict get $figures $kind] : ""}]
        if {$lib_value eq ""} {
          set line [format "%-18s %-6s %-12s %9s %9.1f %9.1f" $port $corner $kind none $value $model_value]
          lappend outside "$port $kind"
        } else {
          set difference [expr {$lib_value - $model_value}]
          set line [format "%-18s %-6s %-12s %9.1f %9.1f %9.1f %9.1f %9.1f" $port $corner $kind \
                      $lib_value $value $model_value [expr {$lib_value - $value}] $difference]
          # The model holds the late clock-to-output only, so the early one is listed
          if {$kind ne "clk_out_min" && abs($difference) > $tolerance_ps} {
            lappend outside "$port $kind"
          }
        }
        puts $line
        puts $output $line
      }
    }
    close $output
    rule lib_vs_block [expr {[llength $outside] == 0 && [dict size $block_figures] > 0}] \
      "setup, hold and late clock-to-output within $tolerance_ps ps of the model column,\
        [count_names $outside] outside"
    finish
  }

  default {
    rule step 0 "unknown step $step"
    finish
  }
}
