# Threshold voltage mix
# Run from the project root: CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/vt_share.tcl
# CHECK_DB may also name a netlist (.v), with CHECK_TOP for its top module.

# Run the body under catch, so that a tool error still ends in a FAIL line
if {![info exists ::checked_body]} {
  set ::checked_body 1
  if {[catch {source [info script]} message]} {
    puts "vt: $message"
    puts "VT FAIL"
    exit 1
  }
  exit 0
}

set limit_pct 32.0

proc fail {message} {
  puts "vt: $message"
  puts "VT FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the design
set design [setting CHECK_DB build/flow/final.odb]
set top [setting CHECK_TOP salon_itu]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
if {![file readable $design]} {
  fail "cannot read $design"
}
puts "vt: reading $design"
if {[file extension $design] eq ".odb"} {
  set status [catch {read_db $design} message]
} else {
  set status [catch {
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 asap7sc7p5t_28_R_1x_220121a fakeram_256x128 fakeram7_64x256} {
      read_lef $platform/lef/$lef.lef
    }
    read_verilog $design
    link_design $top
  } message]
}
if {$status} {
  fail "cannot load $design: $message"
}
set block [ord::get_db_block]

# Count logic cells by threshold voltage. Macros and the physical-only cells
# (fill, tap, decap) are left out, because they carry no logic and have no Vt choice.
set counts [dict create SL 0 L 0 R 0 other 0]
set skipped [dict create macro 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isPad]} {
    dict incr skipped macro
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
      || [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    dict incr skipped physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other]}]
if {$total == 0} {
  fail "no logic cells in $design"
}
set share_pct [expr {100.0 * [dict get $counts SL] / $total}]

# Report
puts [format "%-8s %8s %8s" vt cells share]
foreach vt {SL L R other} {
  puts [format "%-8s %8d %7.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "vt: left out [dict get $skipped macro] macros and [dict get $skipped physical] fill, tap and decap cells"
puts [format "vt: rule: SLVT cells (master ending _SL) over logic cells at most %.0f%%, measured %.2f%%" $limit_pct $share_pct]
if {$share_pct > $limit_pct} {
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
exit 0
