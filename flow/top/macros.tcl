# ----------------------------------------------------------------------------
# macros.tcl : tile array and SRAM pairs of scu
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Two rows of four, all R0, named u_tile_r{row}c{column}
set tiles_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} {
    continue
  }
  if {![regexp {u_tile_r([01])c([0-3])$} [$inst getName] -> row column]} {
    error "tile instance [$inst getName] has no row and column in its name"
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation R0
  $inst setPlacementStatus LOCKED
  incr tiles_placed
}
if {$tiles_placed != 8} {
  error "found $tiles_placed tiles, expected 8"
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Pair c stands east of the sponge fence and starts at 100 um plus c pair
# pitches, with the pitch (near 70 um) set so that pair 3 ends at the east
# margin. S0_c is mirrored so that its pin edge faces east, S1_c keeps R0
# with its pins on the west edge, and the feeder of column c fills the gap
# between the two. 20 um holds the feeder's address, data and read registers
# and about five hold buffers on each SRAM input.
set pair_start  100.0
set feeder_gap  20.0
set pair_width  [expr {2 * $sram_width + $feeder_gap}]
set pair_pitch  [expr {($die_width - $east_margin - $pair_start - $pair_width) / 3}]

# S{set}_c is instance u_sram_s{set} of the feeder in generate block g_column[c]
set sram_name_pattern {g_column\\?\[([0-3])\\?\]\.u_feeder\.u_sram_s([01])\.}

set srams_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp $sram_name_pattern [$inst getName] -> column set]} {
    error "SRAM instance [$inst getName] has no column and set in its name"
  }
  set pair_x [snap [expr {$pair_start + $column * $pair_pitch}] $grid_x]
  if {$set == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $sram_y] -orientation MY
  } else {
    set right_x [snap [expr {$pair_x + $sram_width + $feeder_gap}] $grid_x]
    place_macro -macro_name [$inst getName] -location [list $right_x $sram_y] -orientation R0
  }
  $inst setPlacementStatus LOCKED
  incr srams_placed
}
if {$srams_placed != 8} {
  error "found $srams_placed SRAMs, expected 8"
}
