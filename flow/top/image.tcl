# ----------------------------------------------------------------------------
# image.tcl : outlines of the placed design for the layout picture
# ----------------------------------------------------------------------------

source flow/common/load.tcl

read_checkpoint place
set block [ord::get_db_block]

# One line a shape: kind and box in database units. Cells are named by their
# region, so that fenced units stand out.
set file [open $build_dir/place_shapes.txt w]
puts $file "dbu [$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [$master getName]
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file "frame [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
