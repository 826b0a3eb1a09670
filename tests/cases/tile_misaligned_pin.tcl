# ----------------------------------------------------------------------------
# tile_misaligned_pin.tcl : north feedthrough pin one track off its partner
# ----------------------------------------------------------------------------

set moved  {pass_rd_o_data[17]}
set bpin   [lindex [[[ord::get_db_block] findBTerm $moved] getBPins] 0]
set box    [$bpin getBBox]
set pitch  [[[[ord::get_db] getTech] findLayer M5] getPitch]
set x      [expr {([$box xMin] + [$box xMax]) / 2 + $pitch}]
set y      [expr {([$box yMin] + [$box yMax]) / 2}]
set micron [[ord::get_db_block] getDbUnitsPerMicron]

place_pin -pin_name $moved -layer M5 -placed_status \
  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
  -pin_size [list [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}]]
