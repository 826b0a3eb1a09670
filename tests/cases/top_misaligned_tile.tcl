# ----------------------------------------------------------------------------
# top_misaligned_tile.tcl : tile r1c2 one track off in x and y
# ----------------------------------------------------------------------------

# 0.048 um is the M4 and M5 pitch
set moved [[ord::get_db_block] findInst u_tile_r1c2]
set step [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $step}] [expr {$y + $step}]
