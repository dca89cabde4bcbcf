# Useful skew at failing capture registers

# Delay the clock of each register whose data pins miss setup by a short
# chain of buffers between its leaf net and its clock pin, where the paths
# that the register launches have the slack to give. On backend-7 the worst
# endpoint (the intersector's edge alignment stage, -42.8 ps at SS) was a
# 975 ps stage whose capture register was clocked 56 ps before its launching
# one, with every cell on the path already SLVT. A chain is cut short where
# the register's launched paths, or the hold slack at its data input, hold
# less than its largest delay (1.5 stages a buffer) and the margin, and a
# register that cannot take one buffer is skipped. Its scan input, whose hold
# slack a neighbouring flop sets, is left to the hold padding that follows.
# Returns the number of registers delayed.
proc delay_failing_captures {stage_ps max_stages margin_ps master prefix} {
  set block [ord::get_db_block]

  # Collect the setup deficit of each register
  set need [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set deficit [expr {-[sta::time_sta_ui [$path_end slack]]}]
    set name [$inst getName]
    if {![dict exists $need $name] || [dict get $need $name] < $deficit} {
      dict set need $name $deficit
    }
  }

  # Check what each register can give, then insert its chain
  set delayed 0
  set skipped 0
  dict for {name deficit} $need {
    set stages [expr {int(ceil(($deficit + $margin_ps) / $stage_ps))}]
    set launch [find_timing_paths -path_delay max -from [get_pins $name/CLK] -group_path_count 1 -endpoint_path_count 1]
    set launch_ps [expr {[llength $launch] ? [sta::time_sta_ui [[lindex $launch 0] slack]] : 1e6}]
    set hold_ps 1e6
    foreach input {D} {
      set pin [get_pins -quiet $name/$input]
      if {[llength $pin]} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          set hold_ps [expr {min($hold_ps, $slack)}]
        }
      }
    }
    set allowed [expr {int(floor((min($launch_ps, $hold_ps) - $margin_ps) / ($stage_ps * 1.5)))}]
    set stages [expr {min($stages, $max_stages, $allowed)}]
    if {$stages < 1} {
      incr skipped
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master "${prefix}_${delayed}_$stage"]
      set output [odb::dbNet_create $block "${prefix}_net_${delayed}_$stage"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $clock_pin connect $net
    incr delayed
  }
  puts "Useful skew: $delayed registers delayed, $skipped left as they were"
  return $delayed
}
