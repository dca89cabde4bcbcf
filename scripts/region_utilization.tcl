# Salon-ITU utilization by floorplan region

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]

# Allow 85% in any one region. Above that, legalization moves cells far and
# the region's routing overflows; the plan's own failing case was 96%.
set limit_pct [expr {[info exists ::env(REGION_LIMIT_PCT)] ? $::env(REGION_LIMIT_PCT) : 85.0}]

puts "regions: reading $db_file"
if {[catch {read_db $db_file} message]} {
  puts "regions: cannot read $db_file: $message"
  puts "REGIONS FAIL"
  exit 1
}
# Fail, rather than stop, on any tool error below
proc measure {limit_pct} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Find the macro row's east end and top, and the notch corner
set row_east 0.0
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set row_east [expr {max($row_east, double([$box xMax]) / $dbu + 9.0)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu + 2.0)}]
  }
}
if {$row_east == 0.0} {
  puts "regions: no fakeram_256x128 macro found"
  puts "REGIONS FAIL"
  exit 1
}
set notch_x [expr {2.0 * $width / 3.0}]
set notch_y [expr {3.0 * $height / 5.0}]

# Name the regions of the plan: x0 y0 x1 y1 in um
set regions [dict create \
  macro_row [list $core_x0 $core_y0 $row_east $row_top] \
  north_band [list $core_x0 $row_top $notch_x $core_y1] \
  south_centre [list $row_east $core_y0 $notch_x $row_top] \
  under_notch [list $notch_x $core_y0 $core_x1 $notch_y]]

# Sum cell area and blocked area by the region holding each centre
set cell_area [dict create]
set macro_area [dict create]
dict for {name box} $regions {
  dict set cell_area $name 0.0
  dict set macro_area $name 0.0
}
set unplaced 0
# Filler cells only fill the gaps that finishing leaves, so they are left out
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fillers
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set cx [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      if {[$master isBlock]} {
        dict set macro_area $name [expr {[dict get $macro_area $name] + $area}]
      } else {
        dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      }
      break
    }
  }
}
if {$unplaced > 0} {
  puts "regions: $unplaced instances are not placed"
  puts "REGIONS FAIL"
  exit 1
}

# Report each region against the limit
set failures 0
puts [format "%-14s %9s %9s %9s %7s  %s" region area_um2 macro_um2 cells_um2 util result]
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set macros [dict get $macro_area $name]
  set cells [dict get $cell_area $name]
  set free [expr {$area - $macros}]
  set util [expr {$free > 0 ? 100.0 * $cells / $free : 100.0}]
  set result [expr {$util <= $limit_pct ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-14s %9.0f %9.0f %9.0f %6.1f%%  %s" $name $area $macros $cells $util $result]
}
puts "regions: cells over the free area of each region, at most $limit_pct%"
if {$failures > 0} {
  puts "REGIONS FAIL"
  exit 1
}
return 0
}

if {[catch {measure $limit_pct} failures]} {
  puts "regions: $failures"
  puts "REGIONS FAIL"
  exit 1
}
puts "REGIONS PASS"
