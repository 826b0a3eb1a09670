# ----------------------------------------------------------------------------
# physical_over_limits.tcl : SLVT-heavy, crowded tile and a wide channel
# ----------------------------------------------------------------------------

# Every second logic cell of the tile swapped to its SLVT twin
read_lef -library [kit_cell_lefs SLVT]
set index 0
foreach inst [$tile_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [incr index] % 2} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

# Tile core a tenth lower, so the same cells fill more of it
set core [$tile_block getCoreArea]
set lowered [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 10}]
$tile_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $lowered]

# Tile r0c3 moved 3 um east, widening its channel to r0c2
set tile [$top_block findInst u_tile_r0c3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 3 * [$top_block getDbUnitsPerMicron]}] $y
