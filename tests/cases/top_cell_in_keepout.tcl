# ----------------------------------------------------------------------------
# top_cell_in_keepout.tcl : standard cell moved into the keep-out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
set micron [$block getDbUnitsPerMicron]
puts "moving [$moved getName] to (20, 20) um"
$moved setPlacementStatus PLACED
$moved setLocation [expr {20 * $micron}] [expr {20 * $micron}]
