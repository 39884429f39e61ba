# Templemore-CTE: a buffer beside a driver, driving the driver's whole net
#
# In a trial on a small block of the platform, the resizer's insert_buffer
# stopped with a segmentation fault (in dbNet::getName), with and without
# its options, so the buffer is put in by database edits, which the timer
# and the incremental global router follow (same trial): the buffer's
# input takes the driver's net, and every load pin and port of that net
# moves to the buffer's output net. Placed at (x, y) in microns, to be
# legalized by the caller. Returns the buffer instance.
proc cte_buffer_net {driver_iterm master_name buffer_name net_name x y} {
  set block [ord::get_db_block]
  set net [$driver_iterm getNet]
  if {$net eq "NULL"} {
    error "cte_buffer_net: [[$driver_iterm getInst] getName]/[[$driver_iterm getMTerm] getName] has no net"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cte_buffer_net: no master $master_name"
  }
  if {[$block findInst $buffer_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "cte_buffer_net: $buffer_name or $net_name exists already"
  }
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    switch -- [$mterm getSigType]/[$mterm getIoType] {
      SIGNAL/INPUT { set input [$mterm getName] }
      SIGNAL/OUTPUT { set output [$mterm getName] }
    }
  }
  if {$input eq "" || $output eq ""} {
    error "cte_buffer_net: $master_name has no signal input and output"
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType [$net getSigType]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INOUT")} {
      $iterm disconnect
      $iterm connect $new_net
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $new_net
      incr loads
    }
  }
  if {!$loads} {
    error "cte_buffer_net: net [$net getName] has no loads to move"
  }
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $new_net
  $buffer setLocation [cte_dbu $x] [cte_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
