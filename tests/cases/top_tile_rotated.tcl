# ----------------------------------------------------------------------------
# top_tile_rotated.tcl : tile r1c2 mirrored about its y axis
# ----------------------------------------------------------------------------

set rotated [[ord::get_db_block] findInst u_tile_r1c2]
$rotated setPlacementStatus PLACED
$rotated setOrient MY
$rotated setPlacementStatus LOCKED
