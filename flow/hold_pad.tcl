# Hold padding

# Put a chain of delay cells in front of each endpoint that misses hold,
# sized from its slack, and repeat on what still misses. The resizer's own
# hold repair on this design recomputes timing over the whole graph after
# every buffer, and made no pass over a few thousand endpoints in 10
# minutes. Endpoints on ports are left to the block's user.
#
# The cells are named PREFIX_ROUND_ENDPOINT_STAGE, so each stage that pads
# gives its own prefix. The parasitics are estimated again after each round
# from the source given (placement), or kept as they are when it is empty,
# as for extracted wires: on backend-5's routed database, placement
# estimates after the first round found 1,958 more hold misses at FF, where
# the extracted wires had shown 705. An endpoint with less setup slack than
# setup_guard_ps is left alone, where a guard is given: one HB4xp67 gives
# about 92 ps at SS, and on the global routes of run route-global-8 A,
# pads on endpoints within that of missing setup took the worst setup
# slack from -27.6 to -103.9 ps.
proc pad_hold_violations {master stage_ps margin_ps rounds {prefix hold_pad} {parasitics placement} {setup_guard_ps ""}} {
  set block [ord::get_db_block]
  set padded_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]

    # Choose the endpoints before editing. The path ends are read first,
    # since any other timing query, as for the setup guard, can free them.
    set ends_found {}
    foreach path_end $path_ends {
      set pin [$path_end pin]
      if {![$pin is_top_level_port]} {
        lappend ends_found [list $pin [sta::time_sta_ui [$path_end slack]]]
      }
    }
    set chosen {}
    set guarded 0
    foreach pick $ends_found {
      lassign $pick pin slack_ps
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {$setup_guard_ps ne ""} {
        set setup_ps [get_property $pin slack_max]
        if {[string is double -strict $setup_ps] && $setup_ps < $setup_guard_ps} {
          incr guarded
          continue
        }
      }
      lappend chosen [list $iterm $slack_ps]
    }

    set cells 0
    set endpoints 0
    foreach pick $chosen {
      lassign $pick iterm slack_ps
      set stages [expr {max(1, int(ceil((-$slack_ps + $margin_ps) / $stage_ps)))}]
      lassign [$iterm getAvgXY] found x y
      set net [$iterm getNet]
      $iterm disconnect
      for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block $master "${prefix}_${round}_${endpoints}_$stage"]
        set output [odb::dbNet_create $block "${prefix}_net_${round}_${endpoints}_$stage"]
        if {$cell eq "NULL" || $output eq "NULL"} {
          error "hold pad ${prefix}_${round}_${endpoints}_$stage exists already"
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
        set net $output
        incr cells
      }
      $iterm connect $net
      incr endpoints
    }
    detailed_placement
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    puts [format "Hold pad round %d: %d endpoints padded with %d cells, %d left for setup, worst hold slack at FF %.1f ps" \
      $round $endpoints $cells $guarded $worst]
    incr padded_total $cells
    if {$endpoints == 0} {
      break
    }
  }
  return $padded_total
}

# Take delay cells out of the pad chains (hold_pad_ROUND_ENDPOINT_STAGE) in
# front of endpoints whose setup slack is below setup_limit_ps while their
# hold slack exceeds what the cells give. A chain's last stages are removed and its endpoint is joined to
# the input of the first one removed. stage_ps is the most delay that one cell
# gives at the hold corner, so removing floor((hold slack - margin_ps) /
# stage_ps) cells leaves at least margin_ps of hold slack. A chain that drives
# another pad chain, or more than one pin, is left alone.
proc trim_hold_pads {stage_ps margin_ps setup_limit_ps} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^hold_pad_(\d+)_(\d+)_(\d+)$} [$inst getName] -> round endpoint stage]} {
      dict set chains "${round}_$endpoint" $stage $inst
    }
  }
  set trimmed 0
  set removed 0
  dict for {key stages} $chains {
    set order [lsort -integer [dict keys $stages]]
    set last [dict get $stages [lindex $order end]]
    set sinks {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set sink [lindex $sinks 0]
    if {[string match hold_pad_* [[$sink getInst] getName]]} {
      continue
    }
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set setup_ps [get_property $pin slack_max]
    set hold_ps [get_property $pin slack_min]
    if {$setup_ps >= $setup_limit_ps || $hold_ps <= $margin_ps + $stage_ps} {
      continue
    }
    set count [expr {min([llength $order], int(floor(($hold_ps - $margin_ps) / $stage_ps)))}]
    set first [dict get $stages [lindex $order end-[expr {$count - 1}]]]
    set keep_net [[$first findITerm A] getNet]
    $sink disconnect
    foreach stage [lrange $order end-[expr {$count - 1}] end] {
      set inst [dict get $stages $stage]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $sink connect $keep_net
    incr trimmed
  }
  puts "Hold pad trim: $removed cells taken from $trimmed chains"
  return $removed
}
