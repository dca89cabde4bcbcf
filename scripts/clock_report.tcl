# Clock tree latency and skew report
# Run from the project root: CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/clock_report.tcl
# CHECK_SDC, CHECK_SPEF and CHECK_CLOCKS override the defaults.

# Run the body under catch, so that a tool error still ends in a FAIL line
if {![info exists ::checked_body]} {
  set ::checked_body 1
  if {[catch {source [info script]} message]} {
    puts "clock: $message"
    puts "CLOCK FAIL"
    exit 1
  }
  exit 0
}

proc fail {message} {
  puts "clock: $message"
  puts "CLOCK FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the database and the corners
set design [setting CHECK_DB build/flow/final.odb]
set sdc_file [setting CHECK_SDC flow/sdc/func.sdc]
set clock_ports [setting CHECK_CLOCKS "clk pclk"]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
set ::env(THREADS) [setting THREADS 3]
if {![file readable $design] || [file extension $design] ne ".odb"} {
  fail "cannot read $design (a placed database with its clock tree is needed)"
}
puts "clock: reading $design"
if {[catch {read_db $design} message]} {
  fail "cannot load $design: $message"
}
if {[catch {source flow/corners.tcl} message]} {
  fail "cannot read the libraries: $message"
}
set block [ord::get_db_block]

# Trace each clock from its port through buffers, inverters and clock gates to the sinks
proc is_repeater {master_name} {
  set cell [sta::find_liberty_cell $master_name]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc trace_clock {net} {
  global sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict lappend sinks sram $pin_name
      continue
    }
    set master_name [$master getName]
    set is_gate [regexp {^ICG} $master_name]
    if {!$is_gate && ![is_repeater $master_name]} {
      dict lappend sinks flop $pin_name
      continue
    }
    if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {!$is_gate} {
      dict incr sinks repeaters
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {$is_gate} {
          dict lappend sinks gate "[$inst getName]/[[$output getMTerm] getName]"
        }
        trace_clock [$output getNet]
      }
    }
  }
}

set networks [dict create]
foreach port $clock_ports {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    fail "no net on clock port $port"
  }
  set sinks [dict create repeaters 0 flop {} sram {} gate {}]
  trace_clock $net
  if {[dict get $sinks repeaters] == 0} {
    fail "no clock tree on $port: the port drives its [llength [dict get $sinks flop]] sinks without a buffer"
  }
  puts [format "clock: %s has %d buffers and inverters, %d flop, %d SRAM and %d clock gate sinks" $port \
    [dict get $sinks repeaters] [llength [dict get $sinks flop]] [llength [dict get $sinks sram]] \
    [llength [dict get $sinks gate]]]
  dict set networks $port $sinks
}

# Time the tree with propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "clock: reading parasitics from $::env(CHECK_SPEF)"
  foreach corner {ss ff} {
    if {[catch {read_spef -corner $corner $::env(CHECK_SPEF)} message]} {
      fail "cannot read $::env(CHECK_SPEF): $message"
    }
  }
} else {
  puts "clock: estimating parasitics from placement, tree wires as M5 as in flow/cts.tcl"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read one pin's rising clock arrival at a corner. OpenSTA's pin properties merge the
# corners, so the scene's own report is read back instead.
proc clock_arrival {clock pin scene early} {
  sta::redirect_string_begin
  report_arrival -scene $scene [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
    return ""
  }
  return [expr {$early ? $min : $max}]
}

# Report insertion delay and skew per sink group: late arrivals at SS, early at FF
puts [format "%-6s %-6s %-11s %6s %9s %9s %9s %9s" clock corner group sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach port $clock_ports {
  set clock ""
  foreach candidate [all_clocks] {
    if {$port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    fail "no clock defined on port $port in $sdc_file"
  }
  foreach {scene early} {ss 0 ff 1} {
    foreach {group label} {flop flops sram "SRAM clock" gate "clock gates"} {
      set pins [dict get $networks $port $group]
      if {[llength $pins] == 0} {
        puts [format "%-6s %-6s %-11s %6d %9s %9s %9s %9s" $clock $scene $label 0 - - - -]
        continue
      }
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $clock $pin $scene $early]
        if {$arrival eq ""} {
          fail "no $clock arrival at $pin"
        }
        lappend arrivals $arrival
      }
      set arrivals [lsort -real $arrivals]
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "%-6s %-6s %-11s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene $label [llength $pins] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Add the timer's own skew between launching and capturing registers
puts "clock: setup skew at SS and hold skew at FF, as the timer reports them"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff

# Hold every port register within 30 ps of its clock's mean arrival, at SS
# and FF. Port budgets count from that mean, and sign-off allows 30 ps.
source flow/port_window.tcl
file mkdir build/checks
set window_file build/checks/clock_port_window.rpt
report_port_window $window_file 30.0
set window [open $window_file r]
set rows 0
set outside 0
foreach line [split [read $window] "\n"] {
  if {[regexp {^(clk|pclk)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s+\S+\s+(\d+)$} $line -> clock corner ports count]} {
    puts "clock: $line"
    incr rows
    incr outside $count
  }
}
close $window
if {$rows != 4} {
  fail "the port window report has $rows rows instead of 4 (clk and pclk at SS and FF)"
}
puts "clock: rule: every port register within 30 ps of its clock's mean arrival at SS and FF"
if {$outside > 0} {
  fail "$outside port registers lie outside the window"
}
puts "CLOCK PASS"
exit 0
