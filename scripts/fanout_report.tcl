# Intersector register fanout report
# Run from the project root: CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/fanout_report.tcl
# CHECK_DB may also name a netlist (.v). CHECK_TOP and CHECK_SCOPE override the defaults.

# Run the body under catch, so that a tool error still ends in a FAIL line
if {![info exists ::checked_body]} {
  set ::checked_body 1
  if {[catch {source [info script]} message]} {
    puts "fanout: $message"
    puts "FANOUT FAIL"
    exit 1
  }
  exit 0
}

set limit 24
set shown 20

proc fail {message} {
  puts "fanout: $message"
  puts "FANOUT FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the design and the libraries
set design [setting CHECK_DB build/flow/final.odb]
set top [setting CHECK_TOP salon_itu]
set scope [setting CHECK_SCOPE u_tri_isect]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
set ::env(THREADS) [setting THREADS 3]
if {![file readable $design]} {
  fail "cannot read $design"
}
puts "fanout: reading $design"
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

# Mark the masters that only repeat a signal
set repeaters [dict create]
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [sta::find_liberty_cell $master_name]
  dict set repeaters $master_name [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Count the sinks of a net, walking through buffers and inverters
proc count_sinks {net} {
  global repeaters
  set sinks [llength [$net getBTerms]]
  set repeated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict get $repeaters [[$inst getMaster] getName]]} {
      incr repeated
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [count_sinks [$output getNet]] more_sinks more_repeated
          incr sinks $more_sinks
          incr repeated $more_repeated
        }
      }
    } else {
      incr sinks
    }
  }
  return [list $sinks $repeated]
}

# Find the intersector's registers
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[string match "${scope}\[./\]*" [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  fail "no registers under $scope"
}
puts "fanout: [llength $registers] registers under $scope"

# Count every register's sinks
set rows {}
foreach cell $registers {
  set inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  set sinks 0
  set repeated 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [count_sinks [$iterm getNet]] net_sinks net_repeated
      incr sinks $net_sinks
      incr repeated $net_repeated
    }
  }
  lappend rows [list $name $sinks $repeated]
}
set rows [lsort -integer -decreasing -index 1 $rows]

# Report the worst registers
puts [format "%-64s %6s %9s  %s" register sinks repeaters result]
set failures 0
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    incr failures
  }
}
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row name sinks repeated
  puts [format "%-64s %6d %9d  %s" $name $sinks $repeated [expr {$sinks > $limit ? "FAIL" : "PASS"}]]
}

puts "fanout: rule: sinks counted through buffers and inverters, at most $limit per register"
if {$failures > 0} {
  puts "fanout: $failures of [llength $rows] registers drive more than $limit sinks"
  puts "FANOUT FAIL"
  exit 1
}
puts "fanout: worst register drives [lindex $rows 0 1] sinks"
puts "FANOUT PASS"
exit 0
