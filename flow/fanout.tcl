# Salon-ITU fanout trees

# Split loads, each {x y iterm}, along the wider side until no group holds
# more than max_loads.
proc split_loads {loads max_loads} {
  if {[llength $loads] <= $max_loads} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_loads [lrange $sorted $half end] $max_loads]]
}

# Drive each group of a net's loads from a buffer at the group's centre, and
# repeat on the buffers until the net itself drives no more than max_loads.
proc build_fanout_tree {net master max_loads} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $max_loads} {
    set next {}
    foreach group [split_loads $loads $max_loads] {
      set name "fanout_[$net getId]_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $group_net
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set loads $next
    incr level
  }
  return $count
}

# Give a tree to every signal net with more than min_loads loads, clocks aside
proc build_fanout_trees {master min_loads max_loads} {
  set block [ord::get_db_block]
  set trees 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $min_loads} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    incr buffers [build_fanout_tree $net $master $max_loads]
    incr trees
  }
  puts "Built $trees fanout trees with $buffers buffers"
}
