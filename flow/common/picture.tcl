# ----------------------------------------------------------------------------
# picture.tcl : placed cell outlines grouped by unit
# ----------------------------------------------------------------------------

source flow/common/load.tcl

read_checkpoint place
set block [ord::get_db_block]

# Units by instance name, first match wins; unlisted cells are "other"
set unit_patterns {
  multiplier  {u_lane.u_mult_*}
  lane        {u_lane.*}
  chain       {u_chain.*}
  feedthrough {u_feedthrough.*}
}

set file [open $build_dir/place_units.txt w]
puts $file "dbu [$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE"} {
    set unit physical
  } else {
    set unit other
    foreach {candidate pattern} $unit_patterns {
      if {[string match $pattern $name]} {
        set unit $candidate
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $file "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
