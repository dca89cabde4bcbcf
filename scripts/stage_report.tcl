# Intersector stage balance report
# Run from the project root: CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/stage_report.tcl
# CHECK_DB may also name a netlist (.v). CHECK_SDC, CHECK_SPEF, CHECK_TOP and CHECK_SCOPE override the defaults.

# Run the body under catch, so that a tool error still ends in a FAIL line
if {![info exists ::checked_body]} {
  set ::checked_body 1
  if {[catch {source [info script]} message]} {
    puts "stage: $message"
    puts "STAGE FAIL"
    exit 1
  }
  exit 0
}

set period 1000.0
set uncertainty 30.0
set limit [expr {0.7 * ($period - $uncertainty)}]

proc fail {message} {
  puts "stage: $message"
  puts "STAGE FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the design and the corners
set design [setting CHECK_DB build/flow/final.odb]
set sdc_file [setting CHECK_SDC flow/sdc/func.sdc]
set top [setting CHECK_TOP salon_itu]
set scope [setting CHECK_SCOPE u_tri_isect]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
set ::env(THREADS) [setting THREADS 3]
if {![file readable $design]} {
  fail "cannot read $design"
}
puts "stage: reading $design"
if {[file extension $design] eq ".odb"} {
  set status [catch {read_db $design} message]
} else {
  set status [catch {
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 fakeram_256x128 fakeram7_64x256} {
      read_lef $platform/lef/$lef.lef
    }
    read_verilog $design
    link_design $top
  } message]
}
if {$status} {
  fail "cannot load $design: $message"
}
if {[catch {source flow/corners.tcl} message]} {
  fail "cannot read the libraries: $message"
}
set block [ord::get_db_block]

# Propagate clocks once a tree drives them. A clock port that drives a buffer or inverter is taken as buffered.
set ::clock_tree_built 0
foreach port {clk pclk} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getMTerm] getMaster] getName]]} {
      set ::clock_tree_built 1
    }
  }
}
puts "stage: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], constraints $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}

# Annotate wires: extracted parasitics if given, else estimates from placement
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "stage: reading parasitics from $::env(CHECK_SPEF)"
  if {[catch {read_spef -corner ss $::env(CHECK_SPEF)} message]} {
    fail "cannot read $::env(CHECK_SPEF): $message"
  }
} elseif {$placed} {
  puts "stage: estimating parasitics from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "stage: unplaced design, no wire parasitics"
}

# Group the intersector's register data pins by the last stage<N> in the register name
set stage_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![string match "${scope}\[./\]*" $name]} {
    continue
  }
  set matches [regexp -all -inline {(?:^|[^A-Za-z0-9])stage([0-9]+)(?=[^0-9]|$)} [string range $name 0 [string last / $name]]]
  if {[llength $matches] == 0} {
    continue
  }
  dict lappend stage_pins [lindex $matches end] $pin
}
if {[dict size $stage_pins] == 0} {
  fail "no registers named stage<N> under $scope"
}
puts "stage: [dict size $stage_pins] stages under $scope"

# Measure each stage's longest path at SS: data arrival less the launching clock pin's arrival
puts [format "%-6s %6s  %-72s %9s  %s" stage pins endpoint "delay ps" result]
set failures 0
foreach stage [lsort -integer [dict keys $stage_pins]] {
  set pins [dict get $stage_pins $stage]
  set path_ends [find_timing_paths -to $pins -path_delay max -scenes ss \
                   -group_path_count [llength $pins] -endpoint_path_count 1]
  # Copy the figures out first, because a later arrival query frees the path ends
  set rows {}
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set port_arrival ""
    if {[$start is_top_level_port]} {
      set port_arrival [sta::time_sta_ui [[[$path_end path] start_path] arrival]]
    }
    lappend rows [list [get_full_name $start] $port_arrival $arrival [get_full_name [$path_end pin]]]
  }

  # Subtract the input delay of a port, or the clock arrival at the launching register once clocks propagate
  set worst_delay -1.0
  set worst_end "none"
  foreach row $rows {
    lassign $row start port_arrival arrival end
    set launch 0.0
    if {$port_arrival ne ""} {
      set launch $port_arrival
    } elseif {$::clock_tree_built} {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} {
        set launch [get_property $clock_pin arrival_max_rise]
      }
    }
    set delay [expr {$arrival - $launch}]
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_end $end
    }
  }
  if {$worst_delay >= $limit} {
    set result PASS
  } else {
    set result FAIL
    incr failures
  }
  if {$worst_delay < 0} {
    puts [format "%-6s %6d  %-72s %9s  %s" $stage [llength $pins] "no timed path" "-" $result]
  } else {
    puts [format "%-6s %6d  %-72s %9.1f  %s" $stage [llength $pins] $worst_end $worst_delay $result]
  }
}

puts [format "stage: rule: longest path into each stage at least 0.7 x (%.0f - %.0f) = %.0f ps" $period $uncertainty $limit]
if {$failures > 0} {
  puts "stage: $failures of [dict size $stage_pins] stages below the limit"
  puts "STAGE FAIL"
  exit 1
}
puts "STAGE PASS"
exit 0
