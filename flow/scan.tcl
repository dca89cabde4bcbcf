# Salon-ITU scan stitching
set out_dir $::env(FLOW_DIR)
read_db $out_dir/place_repair.odb
source flow/corners.tcl
source $out_dir/outline.tcl
set block [ord::get_db_block]

# Collect the scan flops that each clock port reaches through buffers,
# inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set cell [sta::find_liberty_cell $master_name]
      set repeats [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
      if {[string match ICG* $master_name] && $pin_name eq "CLK"} {
        set repeats 1
      }
      if {$repeats} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDF* $master_name] && $pin_name eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set flops [dict create]
foreach clock {clk pclk} {
  dict set flops $clock [clock_sinks [$block findNet $clock]]
  puts "Found [llength [dict get $flops $clock]] scan flops on $clock"
}

# Stop on a scan flop that neither clock reaches, or a falling-edge one
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set found_total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
if {$found_total != $scan_total} {
  error "$scan_total scan flops in the design, but only $found_total on clk and pclk"
}
foreach clock {clk pclk} {
  foreach inst [dict get $flops $clock] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "[$inst getName] is a falling-edge scan flop, which no chain takes"
    }
  }
}

# Order flops in a serpentine over bands of eight rows, west to east in even
# bands and back in odd ones. Eight rows (2.16 um) keeps the vertical steps
# about as long as the horizontal ones at this flop density.
set band_height [expr {8 * 0.27}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band [expr {int(floor($y / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Split the clk order into 16 chains whose lengths differ by at most one
set clk_chains 16
set clk_order [serpentine [dict get $flops clk] $band_height]
set clk_count [llength $clk_order]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  lappend chains [list clk [lrange $clk_order $first $last]]
}
lappend chains [list pclk [serpentine [dict get $flops pclk] $band_height]]

# Keep a synchronizer's first stage off the end of a chain. Its output may be
# metastable, so scan_out would start a crossing path.
proc is_sync_first_stage {inst} {
  return [regexp {_sync\.stage1_reg$} [$inst getName]]
}
set reordered {}
foreach entry $chains {
  lassign $entry clock order
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [is_sync_first_stage [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail != [llength $order] - 1} {
    set moved [lrange $order $tail+1 end]
    set order [concat [lrange $order 0 $tail-1] $moved [list [lindex $order $tail]]]
  }
  lappend reordered [list $clock $order]
}
set chains $reordered

# Give each flop's QN a net, creating one where the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a location in microns; legalization moves it later
proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clamp a pin's location into the core, so that a new cell starts on a row
proc core_point {x y} {
  global outline_margin outline_width outline_height
  set x [expr {min(max($x, $outline_margin + 1.0), $outline_width - $outline_margin - 2.0)}]
  set y [expr {min(max($y, $outline_margin + 0.3), $outline_height - $outline_margin - 1.0)}]
  return [list $x $y]
}

# Remove the buffers left driving nothing once SI is moved off their net,
# such as those that repair put between a flop's QN and its own SI
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      return $removed
    }
    set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return $removed
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $out_dir/scan_chains.txt w]
set report [open $out_dir/scan.rpt w]
set removed_ties 0
set removed_buffers 0

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock order

  # Buffer scan_in and drive the first flop's SI
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_near $in_buffer {*}[core_point {*}[pin_centre $in_bterm]]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  # Link each SI to the QN of the flop before it
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    if {$old_net ne "NULL"} {
      incr removed_buffers [remove_unloaded $old_net]
    }
  }

  # Drive scan_out from the last flop's QN through a buffer of its own. A
  # port whose buffer carries only it keeps that buffer. Otherwise the port
  # leaves its net, which synthesis may share between every constant output
  # and macro pin tied alike, and the shared net is renamed to keep the
  # port's name free.
  set out_name "scan_out\[$chain\]"
  set out_bterm [$block findBTerm $out_name]
  set out_net [$out_bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  set driver_cell "NULL"
  if {$driver ne ""} {
    set driver_cell [sta::find_liberty_cell [[$driver getMaster] getName]]
  }
  if {$driver_cell ne "NULL" && [$driver_cell is_buffer] && $loads == 0
      && [llength [$out_net getBTerms]] == 1} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $out_bterm disconnect
    set clash [$block findNet $out_name]
    if {$clash ne "NULL"} {
      $clash rename "scan_out_constant_$chain"
    }
    set old_net $out_net
    set out_net [odb::dbNet_create $block $out_name]
    $out_bterm connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_near $out_buffer {*}[core_point {*}[pin_centre $out_bterm]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
  }

  # Remove a tie cell left without loads
  if {[llength [$old_net getBTerms]] == 0} {
    set tie ""
    set old_loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr old_loads
      }
    }
    if {$old_loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr removed_ties
    }
  }

  # Measure the chain from flop to flop
  set length 0.0
  set last_point {}
  foreach inst $order {
    set point [$inst getLocation]
    if {$last_point ne {}} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) \
        + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }

  # Record the chain, flop names as the netlist writes them
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  puts $chain_file "$chain $clock [join $names { }]"
  puts $report [format "chain %2d %-4s %5d flops %7.0f um, first %s, last %s" $chain $clock [llength $order] \
    [expr {$length / [$block getDbUnitsPerMicron]}] [lindex $names 0] [lindex $names end]]
}
close $chain_file

# Report lengths and their spread on clk
set lengths [lmap entry [lrange $chains 0 end-1] {llength [lindex $entry 1]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "clk chains %d to %d flops, spread %.1f%%" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $report "tie cells removed $removed_ties"
puts $report "buffers removed $removed_buffers"
close $report
puts [exec cat $out_dir/scan.rpt]

# Gate scan_out with the scan enable, then legalize the port cells
source flow/scan_out_gate.tcl
puts "Gated [gate_scan_outputs [llength $chains]] scan outputs"
detailed_placement
check_placement -verbose
write_db $out_dir/scan.odb
