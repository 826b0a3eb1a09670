# ----------------------------------------------------------------------------
# floorplan.tcl : scu outline, macros, keep-out, regions and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Round up to a grid, in microns
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster scu_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Macro origins sit on the M5 pitch in x and on 0.192 um in y, the common
# pitch of the M4 and M6 tracks, so every tile and SRAM pin lies on a track
# of the top.
set grid_x 0.048
set grid_y 0.192

set channel      8.0
set west_margin  12.0
set east_margin  4.0
set north_margin 8.0

# The SRAMs stand upright 4.32 um (16 rows) above the south edge. The rows
# under them, clear of the macro halo, take the input slot registers, and a
# routing channel of at least 3.8 um above them carries the feeder buses to
# row 0 of the tiles.
set sram_y      4.32
set row_y(0)    [snap [expr {$sram_y + $sram_height + 3.8}] $grid_y]
set row_y(1)    [snap [expr {$row_y(0) + $tile_height + $channel}] $grid_y]
set tile_pitch  [snap [expr {$tile_width + $channel}] $grid_x]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [expr {$west_margin + $column * $tile_pitch}]
}

# The east margin takes column 3's tied sum inputs and returning command, the
# north margin row 1's tied feedthrough inputs.
set die_width  [expr {$column_x(3) + $tile_width + $east_margin}]
set die_height [expr {$row_y(1) + $tile_height + $north_margin}]

puts [format "die %.3f x %.3f um, tile rows at y %.3f and %.3f um, tile pitch %.3f um" \
  $die_width $die_height $row_y(0) $row_y(1) $tile_pitch]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core stays one row inside the die, so the outer rails and their vias
# lie within it.
set core_margin $kit_row_um

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source flow/top/macros.tcl

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out gets no cells, pins, grid or routing on any layer
set keepout [lindex $keepouts 0]

create_blockage -region $keepout
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {dbu $value}]
  }
}

# The tap inserter ignores placement blockages, so the rows that reach into
# the keep-out are shortened to start at its east edge.
set keepout_x [dbu [lindex $keepout 2]]
set keepout_y [dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMin] >= $keepout_x} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set skipped    [expr {($keepout_x - [$box xMin] + $site_width - 1) / $site_width}]
  set name       [$row getName]
  set origin_x   [expr {[$box xMin] + $skipped * $site_width}]
  set origin_y   [$box yMin]
  set orient     [$row getOrient]
  set sites      [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
source flow/top/regions.tcl

# ----------------------------------------------------------------------------
# Scan enable buffer
# ----------------------------------------------------------------------------
# The placement stage buffers every port except scan_en, which its case
# analysis hides, so scan_en gets its buffer here.
insert_buffer -buffer_cell [kit_cell BUFx4 [lindex $vt_list 0]] -net [get_nets $scan_enable_port] \
  -buffer_name ${scan_enable_port}_buffer -net_name ${scan_enable_port}_buffered

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/top/pins.tcl
