# Salon-ITU detailed routing, from the global routes of flow/route.tcl, or
# of the ECO stage's changed nets. ROUTE_IN and ROUTE_OUT name the databases
# in the flow folder (route_global.odb and route.odb unless set), and
# ROUTE_REPORT the reports' prefix (route).
set out_dir $::env(FLOW_DIR)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db_in [setting ROUTE_IN route_global.odb]
set db_out [setting ROUTE_OUT route.odb]
set report [setting ROUTE_REPORT route]
read_db $out_dir/$db_in
if {![grt::have_routes]} {
  error "$db_in holds no global routes"
}

# Repair antennas where the technology gives rules. The kit's LEF has none
# and no diode cell, and the checker spends minutes on the global routes to
# find nothing.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules && [check_antennas] > 0} {
  repair_antennas -jumper_only -iterations 3
}

# Route in detail on ROUTE_THREADS threads. The iteration limit
# (ROUTE_END_ITER) stops a run that does not converge; its markers are then
# left in the report. The router keeps the routed windows of a quarter of
# the die until that quarter is done, so its memory follows the die and not
# the thread count: on this design 36 GB a fifth into its first iteration on
# 8 threads as on 13, and 47 GB by its end under the C library's allocator.
# This session loads nothing else, and make runs it under jemalloc.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $out_dir/${report}_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -drc_report_iter_step 5 \
  -verbose 1
if {$antenna_rules} {
  check_antennas -report_file $out_dir/${report}_antenna.rpt
}
write_db $out_dir/$db_out

# Report the markers that the DRC report lists. The router lists at most
# 10,000 of each type there; its own total is the last "Number of
# violations" line of the log.
set violations [llength [lsearch -all -regexp [split [exec cat $out_dir/${report}_drc.rpt] "\n"] {^violation type}]]
set summary [open $out_dir/${report}_detail_summary.rpt w]
puts $summary "drc_markers_listed $violations"
close $summary
report_design_area
puts [exec cat $out_dir/${report}_detail_summary.rpt]
