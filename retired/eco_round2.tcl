# Not part of the build: the layout does not use this second ECO round.
# It runs at commit c1f6fcd, where it is flow/eco_round2.tcl and make runs it with
# ECO2=1 (make eco2-edit eco2).
# Edits of the second ECO round (flow/eco2.tcl)

# Clock leaves by sink cluster
#
# On backend-10 six register clock pins stayed over the sign-off slew limit
# (60 ps at TT). The worst, u_boundary_cand.q[182]_reg (99.2 ps at TT,
# 128.9 ps at SS), hangs on a leaf that the first round had split: its copy
# (clock_split_eco_1, BUFx4f) stood at the centre of the farther half of the
# sinks, four registers 22 um to its left and this one 88 um to its right,
# so one wire still spanned 110 um. Here each sink further than radius_um
# from the driver of a slow net seeds a cluster, sinks within radius_um of a
# seed join it, and each cluster gets its own copy of the driver at its
# centre, fed from the driver's input net so that it arrives as the driver
# does. Only the clock pins of registers, gates and macros count towards
# the slew, as in the sign-off check. Where no sink stays near the driver,
# the cluster nearest to it stays on the driver. Returns the number of
# copies.
proc split_clock_clusters {limit_ps radius_um prefix} {
  set block [ord::get_db_block]
  set radius [expr {$radius_um * [$block getDbUnitsPerMicron]}]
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
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if {$worst <= $limit_ps} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts [format "Clock net %s: %.1f ps, driver %s (%s) is no buffer, left" \
        [$net getName] $worst [$driver_inst getName] [$master getName]]
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set near 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $radius} {
        lappend far [list $distance $iterm $x $y]
      } else {
        incr near
      }
    }
    # Seeds in order of distance, farthest first
    set clusters {}
    foreach item [lsort -real -decreasing -index 0 $far] {
      lassign $item distance iterm x y
      set joined 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] sx sy members
        if {abs($x - $sx) + abs($y - $sy) <= $radius} {
          lappend members [list $iterm $x $y]
          lset clusters $i [list $sx $sy $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $x $y [list [list $iterm $x $y]]]
      }
    }
    if {$near == 0} {
      # The last seed is the nearest to the driver: it stays there
      set clusters [lrange $clusters 0 end-1]
    }
    if {![llength $clusters]} {
      puts [format "Clock net %s: %.1f ps, no sink cluster away from the driver" [$net getName] $worst]
      continue
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set moved 0
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set x_sum 0.0
      set y_sum 0.0
      foreach member $members {
        set x_sum [expr {$x_sum + [lindex $member 1]}]
        set y_sum [expr {$y_sum + [lindex $member 2]}]
      }
      set copy [odb::dbInst_create $block $master ${prefix}_$copies]
      set output [odb::dbNet_create $block ${prefix}_net_$copies]
      if {$copy eq "NULL" || $output eq "NULL"} {
        error "clock cluster copy ${prefix}_$copies exists already"
      }
      $output setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $output
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      $copy setLocation [expr {int($x_sum / [llength $members])}] [expr {int($y_sum / [llength $members])}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts [format "Clock net %s: %.1f ps at a sink, %d of %d sinks in %d clusters moved to copies of %s" \
      [$net getName] $worst $moved [llength $sinks] [llength $clusters] [$driver_inst getName]]
  }
  return $copies
}

# Setup at SS and hold at SS and FF, worst and total, appended to a summary
proc record_figures {file label} {
  set summary [open $file a]
  foreach {scene side name} {ss max setup ss min hold ff min hold} {
    set scene_object [sta::find_scene $scene]
    foreach {kind value} [list wns [sta::worst_slack_scene $scene_object $side] \
                             tns [sta::total_negative_slack_scene_cmd $scene_object $side]] {
      puts $summary [format "%s %s_%s_%s_ps %.1f" $label $name $kind $scene [sta::time_sta_ui $value]]
    }
  }
  close $summary
}

# Each net's pins with their cells, masters and places, and each cell's
# master, as the round found them
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $places]
}
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
proc net_changed {record name places} {
  upvar #0 $record found
  return [expr {![dict exists $found $name] || [dict get $found $name] ne $places}]
}
proc remember_nets {} {
  set ::eco2_found [dict create]
  foreach net [signal_nets] {
    dict set ::eco2_found [$net getName] [pin_places $net]
  }
  set ::eco2_seen $::eco2_found
  set ::eco2_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco2_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Estimate from placement the wires of every net whose pins changed since
# the last call; the other nets keep the extracted wires read from SPEF.
# The timer does not see a net's new parasitics until its delays are
# invalidated.
proc estimate_changed_nets {} {
  set count 0
  foreach net [signal_nets] {
    set name [$net getName]
    set places [pin_places $net]
    if {![net_changed ::eco2_seen $name $places]} {
      continue
    }
    dict set ::eco2_seen $name $places
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net]} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  sta::delays_invalid
  puts "Wires estimated for $count changed nets"
  return $count
}

# Take useful-skew stages off port registers that the clock reaches more
# than window_ps after the mean arrival at SS. Port budgets count from that
# mean (flow/port_window.tcl): on backend-10 the first round's two BUFx2
# stages (useful_skew_eco_1) clocked u_hit_commit.u_park.budget_used[5]
# 37.7 ps after it. A chain loses as many of its last stages as bring the
# register inside the window, of at most stage_ps each, and no more than the
# setup slack at its data pin allows less margin_ps. Returns the stages
# removed.
proc trim_port_skew {window_ps stage_ps margin_ps} {
  set block [ord::get_db_block]
  set ports [get_ports -filter "direction == input" {trv_* shd_* l1_* apb_*}]
  set port_cells [dict create]
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_cells [string map {\\ ""} [get_full_name [$pin instance]]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" {trv_* shd_* l1_* apb_*}] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_cells [string map {\\ ""} [get_full_name [$pin instance]]] 1
    }
  }
  lassign [::clock_arrival::measure clk] name arrivals means
  set corner [expr {[dict exists $means ss] ? "ss" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $arrivals {
    dict set offsets [string map {\\ ""} [get_full_name [$pin instance]]] \
      [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(useful_skew\w*?_\d+)_(\d+)$} [$inst getName] -> chain stage]} {
      dict set chains $chain $stage $inst
    }
  }
  set removed 0
  dict for {chain stages} $chains {
    set order [lsort -integer [dict keys $stages]]
    set sinks {}
    foreach iterm [[[[dict get $stages [lindex $order end]] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set name [[[lindex $sinks 0] getInst] getName]
    set key [string map {\\ ""} $name]
    if {![dict exists $port_cells $key] || ![dict exists $offsets $key]} {
      continue
    }
    set late [expr {[dict get $offsets $key] - $window_ps}]
    set slack [get_property [get_pins $name/D] slack_max]
    if {$late <= 0 || ![string is double -strict $slack]} {
      continue
    }
    set count [expr {min([llength $order], int(ceil($late / $stage_ps)), int(floor(($slack - $margin_ps) / $stage_ps)))}]
    if {$count < 1} {
      puts [format "Port register %s: %.1f ps late, %.1f ps of setup slack, chain %s kept" $name $late $slack $chain]
      continue
    }
    set clock_pin [lindex $sinks 0]
    set feed [[[dict get $stages [lindex $order end-[expr {$count - 1}]]] findITerm A] getNet]
    $clock_pin disconnect
    foreach stage [lrange $order end-[expr {$count - 1}] end] {
      set inst [dict get $stages $stage]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $clock_pin connect $feed
    puts [format "Port register %s: %.1f ps late, %d of %d stages of %s removed" $name $late $count [llength $order] $chain]
  }
  return $removed
}

# Lock every placed cell whose master the edits left as found, and free
# them again after legalization
proc lock_unchanged_cells {} {
  set ::eco2_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco2_masters $name]
        && [dict get $::eco2_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend ::eco2_locked $inst
    }
  }
}
proc unlock_cells {} {
  foreach inst $::eco2_locked {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of the nets whose pins changed, or of every signal net
# where all is set; returns the number of changed nets
proc drop_signal_wires {all} {
  set changed 0
  foreach net [signal_nets] {
    set moved [net_changed ::eco2_found [$net getName] [pin_places $net]]
    if {$moved} {
      incr changed
    }
    set wire [$net getWire]
    if {($moved || $all) && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}
