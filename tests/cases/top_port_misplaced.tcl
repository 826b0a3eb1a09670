# ----------------------------------------------------------------------------
# top_port_misplaced.tcl : irq on the south edge, dout_last in the keep-out
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Each port keeps its pin size and moves to the south edge on M5
proc move_south {name x} {
  global block micron
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set width  [expr {double(min([$box dx], [$box dy])) / $micron}]
  set length [expr {double(max([$box dx], [$box dy])) / $micron}]
  place_pin -pin_name $name -layer M5 -placed_status \
    -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
}

move_south irq 200.016
move_south dout_last 20.016
