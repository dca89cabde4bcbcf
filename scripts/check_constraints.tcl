# Salon-ITU constraint check

set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/sdc/$mode.sdc"}]
set failures 0

# Read the design and the libraries
puts "reading $db_file for mode $mode"
if {[catch {read_db $db_file} message]} {
  puts "FAIL read                $message"
  exit 1
}
source flow/corners.tcl

# Record every object query in the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::checked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
puts "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL read                $message"
  exit 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
if {[llength $unmatched] == 0} {
  puts "PASS sdc_matches         every query in $sdc_file finds an object"
} else {
  puts "FAIL sdc_matches         [llength $unmatched] queries find nothing: [lrange $unmatched 0 4]"
  incr failures
}

# Run every setup check; any line of its report is a finding
set report [file dirname $db_file]/check_setup_$mode.rpt
file mkdir [file dirname $report]
check_setup -verbose > $report
set stream [open $report r]
set findings [string trim [read $stream]]
close $stream
if {$findings eq ""} {
  puts "PASS check_setup         no unconstrained endpoint, unclocked register, loop or missing delay"
} else {
  set lines [split $findings "\n"]
  puts "FAIL check_setup         [llength $lines] report lines in $report:"
  puts [join [lrange $lines 0 20] "\n"]
  incr failures
}

if {$failures > 0} {
  puts "constraint check for $mode: $failures failed"
  exit 1
}
puts "constraint check for $mode: passed"
exit 0
