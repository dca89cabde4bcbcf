# Clock repairs of the ECO stage, on the extracted wires

# Split each clock net whose slowest clock pin of a register, clock gate or
# macro (buffer inputs aside) has more slew at the slow corner than limit_ps. The sign-off clock-pin slew limit is 60 ps at
# the typical corner; on backend-9 the worst pin was 130.8 ps there and
# 159.5 ps at SS, behind a leaf balancing pad (clkpad1_61_0, a BUFx4f at
# the centre of 9 registers spread so far that the wire alone took 33 ps).
# A copy of the driver, fed from the driver's own input net so that both
# arrive alike, takes the half of the sinks farthest from the driver and is
# placed at their centre. One pass: the wires of the split nets are known
# only after routing. Returns the number of copies made; nets that cannot be
# split are listed.
proc split_slow_clock_nets {limit_ps prefix} {
  set block [ord::get_db_block]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit_ps} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]] || [llength $sinks] < 2} {
      puts [format "Clock net %s: %.1f ps at a sink, driver %s (%s) not split" \
        [$net getName] $worst [$driver_inst getName] [$master getName]]
      continue
    }
    set input_net [[$driver_inst findITerm A] getNet]
    lassign [$driver getAvgXY] found dx dy
    set by_distance {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    set x_sum 0.0
    set y_sum 0.0
    foreach item $far {
      set x_sum [expr {$x_sum + [lindex $item 2]}]
      set y_sum [expr {$y_sum + [lindex $item 3]}]
    }
    set copy [odb::dbInst_create $block $master ${prefix}_$copies]
    set output [odb::dbNet_create $block ${prefix}_net_$copies]
    if {$copy eq "NULL" || $output eq "NULL"} {
      error "clock split ${prefix}_$copies exists already"
    }
    $output setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $output
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {int($x_sum / [llength $far])}] [expr {int($y_sum / [llength $far])}]
    $copy setPlacementStatus PLACED
    puts [format "Clock net %s: %.1f ps at a sink, %d of %d sinks moved to %s" \
      [$net getName] $worst [llength $far] [llength $sinks] [$copy getName]]
    incr copies
  }
  return $copies
}


# Take useful-skew stages off clock gates. flow/useful_skew.tcl delays the
# clock of any cell with a CLK pin that misses setup, clock gates included,
# and a gate's delay moves every register behind it: on backend-9 the any-hit
# park's fill gate (u_hit_commit.u_park.entry[4].u_fill_gate) had two
# BUFx2 stages (45 ps at SS), which clocked the port register
# u_hit_commit.u_park.entry[4].u[14] 51.4 ps after the mean arrival (the
# limit is 50 ps) and made the capture clock of the scan paths into the park
# late, so that they needed hold pads. The last stages of each chain in front
# of a gate are removed as far as the setup slack of the gate's enable and of
# the data pins of the registers behind it allows, less margin_ps; stage_ps
# is the most that one stage gives at SS. Returns the stages removed.
proc trim_gate_skew {stage_ps margin_ps} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(useful_skew(?:_eco)?_\d+)_(\d+)$} [$inst getName] -> chain stage]} {
      dict set chains $chain $stage $inst
    }
  }
  set removed 0
  set trimmed 0
  dict for {chain stages} $chains {
    set order [lsort -integer [dict keys $stages]]
    set last [dict get $stages [lindex $order end]]
    set sinks [list]
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set gate [[lindex $sinks 0] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    # Setup slack of the enable and of the registers that the gate clocks
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set frontier [list [[$gate findITerm GCLK] getNet]]
    set registers 0
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
          lappend frontier [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm D] ne "NULL"} {
          set pin_slack [get_property [get_pins [$inst getName]/D] slack_max]
          if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
          }
          incr registers
        }
      }
    }
    set count [expr {min([llength $order], int(floor(($slack - $margin_ps) / $stage_ps)))}]
    if {$count < 1} {
      puts [format "Gate %s: %d-stage chain kept, %.1f ps of setup slack" [$gate getName] [llength $order] $slack]
      continue
    }
    set first [dict get $stages [lindex $order end-[expr {$count - 1}]]]
    set keep_net [[$first findITerm A] getNet]
    set clock_pin [lindex $sinks 0]
    $clock_pin disconnect
    foreach stage [lrange $order end-[expr {$count - 1}] end] {
      set inst [dict get $stages $stage]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $clock_pin connect $keep_net
    incr trimmed
    puts [format "Gate %s: %d of %d stages removed (%d registers, %.1f ps of setup slack)" \
      [$gate getName] $count [llength $order] $registers $slack]
  }
  puts "Gate skew trim: $removed stages taken from $trimmed chains"
  return $removed
}
