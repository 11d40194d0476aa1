# A load pin moves from the output of one cell to the output of another. The pin must be on the old cell's net,
# so that an edit list made from other netlists stops here instead of changing the wrong pin.
proc move_pin {load pin old_cell old_pin new_cell new_pin} {
  set block [ord::get_db_block]
  set iterm [find_iterm $load $pin]
  set old_net [[find_iterm $old_cell $old_pin] getNet]
  if {[$iterm getNet] eq "NULL" || $old_net eq "NULL" || [[$iterm getNet] getName] ne [$old_net getName]} {
    utl::error ECO 1 "$load/$pin is not on the net of $old_cell/$old_pin"
  }
  set driver [find_iterm $new_cell $new_pin]
  set new_net [$driver getNet]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block ${new_cell}_$new_pin]
    with_touch [$driver getInst] {$driver connect $new_net}
  }
  with_touch [$iterm getInst] {
    $iterm disconnect
    $iterm connect $new_net
  }
  puts "ECO: $load/$pin moved from [$old_net getName] to [$new_net getName]"
}

# Spare cells are dont_touch, which also stops a change of their pins. The flag is lifted for the change alone.
proc with_touch {inst script} {
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $untouchable
}

# The database keeps the brackets of a name from the netlist escaped.
proc find_iterm {cell pin} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $cell]]
  }
  if {$inst eq "NULL"} {
    utl::error ECO 2 "no cell $cell in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 3 "cell $cell has no pin $pin"
  }
  return $iterm
}
