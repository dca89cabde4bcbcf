# Net names for netlists and parasitics

# Rename each net that shares its name with an instance. Repair names a
# fanout buffer and its output net alike, which Verilog does not allow, and
# a SPEF node named NET:N then reads as a pin of the instance: on backend-9's
# routed database the timer dropped such nodes (STA-1652) and timed those
# nets without their extracted wires. Returns the number renamed.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "Renamed $renamed nets that shared an instance's name"
  return $renamed
}
