# Broken copies of a placed database

set break_kind $::env(BREAK)
set source_db $::env(SOURCE_DB)
set output_db $::env(OUTPUT_DB)

proc fail {message} {
  puts "break-db: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE"
                && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

puts "break-db: reading $source_db"
if {[catch {read_db $source_db} message]} {
  fail "cannot read $source_db: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

switch -- $break_kind {
  macro_turned {
    # Turn the hit-record macro half round in its own place, so its pins face west
    set inst [$block findInst u_ray_state.u_hit_rec.u_macro]
    if {$inst eq "NULL"} {
      fail "no u_ray_state.u_hit_rec.u_macro"
    }
    set old [$inst getOrient]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "break-db: [$inst getName] turned from $old to [$inst getOrient]"
  }

  wire_in_notch {
    # Route one signal net's wire on M3 from outside the notch into its middle
    source [file dirname $source_db]/outline.tcl
    set x [expr {int(($outline_notch_x + $outline_width) / 2.0 * $dbu)}]
    set y [expr {int(($outline_notch_y + $outline_height) / 2.0 * $dbu)}]
    set y_out [expr {int(($outline_notch_y - 5.0) * $dbu)}]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        break
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$db getTech] findLayer M3] ROUTED
    $encoder addPoint $x $y_out
    $encoder addPoint $x $y
    $encoder end
    puts "break-db: net [$net getName] given an M3 wire from ([um $x], [um $y_out]) to ([um $x], [um $y]) um"
  }

  cell_in_notch {
    # Move one logic cell into the middle of the notch
    source [file dirname $source_db]/outline.tcl
    set x [expr {int(($outline_notch_x + $outline_width) / 2.0 * $dbu)}]
    set y [expr {int(($outline_notch_y + $outline_height) / 2.0 * $dbu)}]
    foreach inst [$block getInsts] {
      if {[is_logic $inst]} {
        break
      }
    }
    $inst setLocation $x $y
    puts "break-db: [$inst getName] ([[$inst getMaster] getName]) moved to ([um $x], [um $y]) um"
  }

  region_crowded {
    # Find the south-centre box between the ray-state row, the notch and the row top
    set row_east 0
    set row_top 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
      }
    }
    set x0 [expr {$row_east + 10 * $dbu}]
    set x1 [expr {int(2.0 * [$die dx] / 3.0) - 2 * $dbu}]
    set y0 [expr {[$core yMin] + 1 * $dbu}]
    set y1 [expr {$row_top - 2 * $dbu}]

    # Move north-band cells into it until 3000 um2 have moved
    expr {srand(7)}
    set moved 0
    set moved_area 0.0
    foreach inst [$block getInsts] {
      if {$moved_area >= 3000.0} {
        break
      }
      if {![is_logic $inst] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $row_top + 3 * $dbu || [$box xMax] > $x1} {
        continue
      }
      set x [expr {$x0 + int(rand() * ($x1 - $x0 - [$box getDX]))}]
      set y [expr {$y0 + int(rand() * ($y1 - $y0 - [$box getDY]))}]
      $inst setLocation $x $y
      incr moved
      set moved_area [expr {$moved_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    puts [format "break-db: %d north-band cells (%.0f um2) moved into (%.1f, %.1f) to (%.1f, %.1f) um" \
      $moved $moved_area [um $x0] [um $y0] [um $x1] [um $y1]]
  }

  stage_collapsed {
    # Feed every register of one intersector stage from its own output, so no logic is left before it
    set pattern $::env(BREAK_STAGE)
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set data [$inst findITerm D]
      set output [$inst findITerm QN]
      if {$data eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      $data disconnect
      $data connect [$output getNet]
      incr count
    }
    if {$count == 0} {
      fail "no register matches $pattern"
    }
    puts "break-db: $count registers matching $pattern fed from their own QN"
  }

  register_loads {
    # Hang 30 extra gate loads on one intersector register
    set inst [$block findInst $::env(BREAK_REGISTER)]
    if {$inst eq "NULL"} {
      fail "no register $::env(BREAK_REGISTER)"
    }
    set net [[$inst findITerm QN] getNet]
    set master [$db findMaster NAND2xp33_ASAP7_75t_L]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    for {set load 0} {$load < 30} {incr load} {
      set gate [odb::dbInst_create $block $master extra_load_$load]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $net
    }
    puts "break-db: [$inst getName] QN net [$net getName] given 30 NAND2xp33 loads, now [llength [$net getITerms]] pins"
  }

  slvt_mass {
    # Swap logic cells from LVT to SLVT, in instance order, until 40% are SLVT
    set logic {}
    foreach inst [$block getInsts] {
      if {[is_logic $inst]} {
        lappend logic $inst
      }
    }
    set wanted [expr {int(0.40 * [llength $logic])}]
    set slvt 0
    foreach inst $logic {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set swapped 0
    foreach inst $logic {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_L$} $name -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
      incr slvt
    }
    puts "break-db: $swapped cells swapped to SLVT, $slvt of [llength $logic] logic cells now SLVT"
  }

  pclk_tree_removed {
    # Remove every buffer of the pclk tree, behind the clock gates too, so that no tree is left
    proc remove_buffers {net} {
      set removed 0
      set found 1
      while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
            continue
          }
          set output [$inst findITerm Y]
          set driven [$output getNet]
          $iterm disconnect
          $output disconnect
          foreach sink [$driven getITerms] {
            $sink disconnect
            $sink connect $net
          }
          odb::dbNet_destroy $driven
          odb::dbInst_destroy $inst
          incr removed
          set found 1
          break
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr removed [remove_buffers [[$inst findITerm GCLK] getNet]]
        }
      }
      return $removed
    }
    set root [$block findNet pclk]
    set removed [remove_buffers $root]
    puts "break-db: $removed pclk clock buffers removed, pclk now drives [llength [$root getITerms]] pins"
  }

  clk_leaf_delayed {
    # Put a chain of ten BUFx2 cells in front of one flop's clock pin
    set inst [$block findInst $::env(BREAK_REGISTER)]
    if {$inst eq "NULL"} {
      fail "no register $::env(BREAK_REGISTER)"
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $clock_pin disconnect
    for {set stage 0} {$stage < 10} {incr stage} {
      set buffer [odb::dbInst_create $block $master leaf_delay_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block leaf_delay_net_$stage]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "break-db: [$inst getName]/CLK now behind 10 BUFx2 cells"
  }

  default {
    fail "unknown break $break_kind"
  }
}

puts "break-db: writing $output_db"
write_db $output_db
