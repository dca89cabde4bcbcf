# Salon-ITU floorplan check

set failures 0
set checked 0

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
  global failures checked
  if {$failures > 0} {
    puts "floorplan check: $failures of $checked rules failed"
    exit 1
  }
  puts "floorplan check: all $checked rules passed"
  exit 0
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Whether any point of a routed wire lies in a box (dbu). dbWire's own
# getBBox gives a std::optional that Tcl cannot open, so the wire's entries are
# decoded: under the mask 0x1f, opcode 4 sets the current x and 5 the current y,
# 0 (path) starts a path whose first point needs both, and 2 (junction) and 1
# (short) restart from the point of the entry that their data names. A wire
# enters the notch, a corner of the die, only by ending a segment inside it,
# so the points decide; widths are left out.
proc wire_enters {wire x1 y1 x2 y2} {
  set count [$wire length]
  set x ""
  set y ""
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    if {$opcode == 0} {
      set x ""
      set y ""
    } elseif {$opcode == 1 || $opcode == 2} {
      lassign [lindex $points [$wire getData $i]] x y
    } elseif {$opcode == 4} {
      set x [$wire getData $i]
    } elseif {$opcode == 5} {
      set y [$wire getData $i]
    }
    lappend points [list $x $y]
    if {($opcode == 4 || $opcode == 5) && $x ne "" && $y ne ""
        && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Read the database and the outline settings that the floorplan stage wrote beside it
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set outline_file [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "[file dirname $db_file]/outline.tcl"}]
puts "reading $db_file and $outline_file"
if {[catch {read_db $db_file} message] || [catch {source $outline_file} message]} {
  puts "FAIL read                   $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL read                   no block in $db_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set notch_x [expr {int(round($outline_notch_x * $dbu))}]
set notch_y [expr {int(round($outline_notch_y * $dbu))}]
set die_x [$die xMax]
set die_y [$die yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Outline: a 2:1 rectangle less its northeast corner, W/3 wide and 2H/5 tall
puts "checking the outline"
set ratio [expr {$width / $height}]
rule outline_ratio [expr {abs($ratio - 2.0) < 0.001}] [format "die %.3f x %.3f um, ratio %.4f" $width $height $ratio]
set notch_width [expr {$width - $outline_notch_x}]
set notch_height [expr {$height - $outline_notch_y}]
rule notch_size [expr {abs($notch_width - $width / 3.0) <= 0.06 && abs($notch_height - 2.0 * $height / 5.0) <= 0.28}] \
  [format "notch %.3f x %.3f um from (%.3f, %.3f)" $notch_width $notch_height $outline_notch_x $outline_notch_y]

# Utilization over the L-shaped core
puts "checking utilization"
set margin_dbu [expr {int(round($outline_margin * $dbu))}]
set core_l [expr {[um [$core dx]] * [um [$core dy]] - $notch_width * $notch_height}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Filler cells of the finished layout only fill gaps and are left out
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]
rule utilization [expr {$utilization <= 70.0}] \
  [format "%.1f%% of the %.0f um2 L-shaped core (cells %.0f, macros %.0f um2; at most 70)" \
    $utilization $core_l $cell_area $macro_area]

# Notch: no cell, row, pin, strap or wire, with the flow's blockages in place
puts "checking the notch"
set in_notch {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x $notch_y $die_x $die_y]} {
    lappend in_notch "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $die_x $die_y]} {
    lappend in_notch "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend in_notch "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $die_x $die_y]} {
        lappend in_notch "strap [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    if {[wire_enters $wire $notch_x $notch_y $die_x $die_y]} {
      lappend in_notch "wire [$net getName]"
    }
  }
}
rule notch_empty [expr {[llength $in_notch] == 0}] \
  [expr {[llength $in_notch] ? "[llength $in_notch] objects, first: [lrange $in_notch 0 4]" : "no cell, row, pin, strap or wire"}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
      && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    set placement_blocked 1
  }
}
set routing_layers {}
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
rule notch_blockages [expr {$placement_blocked && [llength $open_layers] == 0}] \
  "placement blockage [expr {$placement_blocked ? {present} : {missing}}], routing layers unblocked: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Macros: legal, MY, on the grids, flush where the plan puts them, with halo and channel
puts "checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set ray_macros {}
set omm_macros {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    lappend ray_macros $inst
  } elseif {$master_name eq "fakeram7_64x256"} {
    lappend omm_macros $inst
  }
}
rule macro_count [expr {[llength $ray_macros] == 4 && [llength $omm_macros] == 1 && [llength $macros] == 5}] \
  "[llength $ray_macros] fakeram_256x128, [llength $omm_macros] fakeram7_64x256, [llength $macros] in all"

set bad_orient {}
set off_grid {}
set outside {}
set unfixed {}
set manufacturing_grid [expr {int(round([$tech getManufacturingGrid]))}]
if {$manufacturing_grid <= 0} {
  set manufacturing_grid 1
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "MY"} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid \
      || ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend off_grid "$name ([um [$box xMin]], [um [$box yMin]])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] || [overlaps $box $notch_x $notch_y $die_x $die_y]} {
    lappend outside $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed "$name [$inst getPlacementStatus]"
  }
}
rule macro_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? $bad_orient : "all MY, pins east, none turned 90 degrees"}]
rule macro_grid [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? $off_grid : "all on the manufacturing, site and row grids"}]
rule macro_inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the L-shaped core: $outside" : "all inside the L-shaped core"}]
rule macro_fixed [expr {[llength $unfixed] == 0}] \
  [expr {[llength $unfixed] ? $unfixed : "all fixed"}]

# Macro spacing: halo all round, and the channel on the east (pin) side
set halo [expr {int(round($outline_halo * $dbu))}]
set channel [expr {int(round($outline_channel * $dbu))}]
set crowded {}
foreach first $macros {
  set box1 [$first getBBox]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set box2 [$second getBBox]
    if {[overlaps $box2 [expr {[$box1 xMin] - 2 * $halo}] [expr {[$box1 yMin] - 2 * $halo}] \
        [expr {[$box1 xMax] + 2 * $halo + $channel}] [expr {[$box1 yMax] + 2 * $halo}]]} {
      lappend crowded "[$first getName] and [$second getName]"
    }
  }
}
rule macro_spacing [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? "halo or channel broken: [lrange $crowded 0 3]" : "halos of $outline_halo um and east channels of $outline_channel um clear of other macros"}]

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[overlaps $box [expr {[$macro_box xMin] - $halo + 1}] [expr {[$macro_box yMin] - $halo + 1}] \
        [expr {[$macro_box xMax] + $halo - 1}] [expr {[$macro_box yMax] + $halo - 1}]]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
rule macro_keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first: [lrange $intruders 0 2]" : "no cell inside a macro halo"}]

# Ray-state row flush with the south and west edges, u_hit_rec eastmost
set row_ok [expr {[llength $ray_macros] == 4}]
set west [$core xMax]
set east_name ""
set east_x [$core xMin]
foreach inst $ray_macros {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    set row_ok 0
  }
  set west [expr {min($west, [$box xMin])}]
  if {[$box xMin] > $east_x} {
    set east_x [$box xMin]
    set east_name [$inst getName]
  }
}
rule macro_row [expr {$row_ok && $west == [$core xMin] && [string match *u_hit_rec* $east_name]}] \
  "ray-state row flush south and west, eastmost $east_name"
set omm_ok [expr {[llength $omm_macros] == 1 && [[[lindex $omm_macros 0] getBBox] yMin] == [$core yMin]}]
rule macro_omm [expr {$omm_ok}] "u_omm_cache flush with the south edge"

# Pins: each interface on its edge
puts "checking pins"
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set row_top [expr {int(round($outline_row_top * $dbu))}]
set row_east [expr {int(round($outline_row_east * $dbu))}]
set misplaced {}
set pins_seen 0
set lowest_apb $die_y
set highest_test 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr pins_seen
  set edge [pin_edge $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    trv_* { set ok [expr {$edge eq "west" && $y >= $row_top}] }
    l1_* { set ok [expr {$edge eq "north" && $x < $notch_x}] }
    shd_* { set ok [expr {$edge eq "south" && $x >= $row_east}] }
    clk - rst_n { set ok [expr {$edge eq "south" && abs($x - $die_x / 2) <= 0.05 * $die_x}] }
    apb_* {
      set ok [expr {$edge eq "east" && $y < $notch_y}]
      set lowest_apb [expr {min($lowest_apb, $y)}]
    }
    pclk - presetn { set ok [expr {$edge eq "east" && $y < $notch_y}] }
    scan_* - test_mode {
      set ok [expr {$edge eq "east" && $y < $notch_y}]
      set highest_test [expr {max($highest_test, $y)}]
    }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name on $edge at ([um $x], [um $y])"
  }
}
rule pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge, first: [lrange $misplaced 0 3]" : "$pins_seen pins on their interface's edge"}]
rule pin_test_below_apb [expr {$highest_test < $lowest_apb}] \
  [format "test pins up to y %.2f um, APB pins from y %.2f um" [um $highest_test] [um $lowest_apb]]

# Layers: signals on M1 to M7, supplies on the top straps
puts "checking layers"
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} {
    lappend high "pin [$bterm getName]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    lappend high "special wire on [$net getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder next]
    while {$opcode != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_signal} {
          lappend high "wire [$net getName] on [$layer getName]"
          break
        }
      }
      set opcode [$decoder next]
    }
  }
}
rule signal_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "above M7: [lrange $high 0 3]" : "signal pins and wires on M1 to M7"}]

# Supplies: every supply pin on its net, each net with pins on the top straps
puts "checking supplies"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule supply_pins [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] unconnected, first: [lrange $loose 0 3]" : "every supply pin on a net of its kind"}]
set fed {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getName] eq "M9"} {
      lappend fed $name
      break
    }
  }
}
rule supply_block_pins [expr {"VDD" in $fed && "VSS" in $fed}] "block pins on M9 for: $fed"

# Scan: every register but the synchronizers is a scan flop with its enable on scan_en
puts "checking scan"
set plain {}
set scan_flops {}
set loose_enable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)x} $master_name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  }
}
rule scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] flops without scan, first: [lrange $plain 0 2]" : "[llength $scan_flops] scan flops, none plain"}]

if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
  # Trace each chain from scan_in to scan_out through SI and QN, buffers included
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set visited {}
    while {$net ne "NULL" && $net ne ""} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
        break
      }
      set next ""
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          set next [[$inst findITerm QN] getNet]
          incr length
          break
        }
        if {[$iterm isInputSignal] && [llength [$inst getITerms]] <= 4 && $pin eq "A"} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "" || [dict exists $visited $next]} {
        lappend broken $chain
        break
      }
      dict set visited $next 1
      set net $next
    }
    lappend lengths $length
  }
  set clk_lengths [lrange $lengths 0 15]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  rule scan_chains [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "chains broken: $broken" : "17 chains traced, lengths $lengths"}]
  rule scan_balance [expr {$longest <= 1.1 * $shortest}] "clk chains from $shortest to $longest flops"
} else {
  # Chains are stitched after placement; CHECK_CHAINS=1 turns this on from then
  puts "SKIP scan_chains            chains are stitched after placement"
}

finish
