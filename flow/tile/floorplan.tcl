# ----------------------------------------------------------------------------
# floorplan.tcl : scu_tile outline, tracks and pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_top [expr {$die_side_um - $core_margin_um}]
initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_side_um $die_side_um] \
  -core_area [list $core_margin_um $core_margin_um $core_top $core_top]
source $kit_dir/openRoad/make_tracks.tcl

set core_low   [dbu $core_margin_um]
set core_high  [dbu $core_top]
set die_middle [dbu [expr {$die_side_um / 2}]]

# ----------------------------------------------------------------------------
# M5 strap clearance
# ----------------------------------------------------------------------------
# South and north pins stay off the x ranges of the M5 strap pairs, so their
# wires can leave straight on M5.
lassign $strap_m5 width spacing pitch offset
set clearance [expr {2 * [microns [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitch]]}]
set strap_keepouts {}
for {set x [expr {$core_margin_um + $offset}]} {$x < $die_side_um} {set x [expr {$x + $pitch}]} {
  lappend strap_keepouts [list [dbu [expr {$x - $width / 2 - $clearance}]] \
    [dbu [expr {$x + 1.5 * $width + $spacing + $clearance}]]]
}

# ----------------------------------------------------------------------------
# South edge: clock, reset and scan
# ----------------------------------------------------------------------------
set south_tracks [free_tracks $pin_layer_vertical $core_low $core_high $strap_keepouts]
set clock_track  [nearest_track $south_tracks $die_middle]
place_edge_pin core_clk $pin_layer_vertical south $clock_track

set control_pins [concat rst_n $scan_enable_port [port_names scan_in*] [port_names scan_out*]]
set control_tracks [lreverse [free_tracks $pin_layer_vertical $core_low \
  [expr {$clock_track - [dbu 1.0]}] $strap_keepouts 8]]
place_edge_pins $control_pins $pin_layer_vertical south $control_tracks

# ----------------------------------------------------------------------------
# South and north edges: feeder corridor
# ----------------------------------------------------------------------------
# The own feeder pins and the feedthrough pins share a corridor at the east
# end of the south edge, one pin per track. Each own pin has its feedthrough
# twin on the next track, and the north pins repeat the own pins' x, so the
# feedthrough registers sit in the corridor and clear of the multipliers.
array set pair_partner $pin_pairs
set feeder_pins {}
foreach group {feed_wr_ feed_rd_} through {pass_wr_o_ pass_rd_i_} {
  foreach name [port_names ${group}*] {
    lappend feeder_pins $name [string map [list $group $through] $name]
  }
}
set corridor [free_tracks $pin_layer_vertical $core_low $core_high $strap_keepouts]
set corridor [lrange $corridor end-[expr {[llength $feeder_pins] - 1}] end]
if {[lindex $corridor 0] <= $clock_track} {
  error "the feeder corridor reaches the clock pin"
}
place_edge_pins $feeder_pins $pin_layer_vertical south $corridor

foreach group {feed_wr_ feed_rd_} {
  foreach name [port_names ${group}*] {
    set facing [string map [list $group $pair_partner($group)] $name]
    place_facing_pin $facing $name $pin_layer_vertical north
  }
}

# ----------------------------------------------------------------------------
# East and west edges: sum chain and command chain
# ----------------------------------------------------------------------------
# Both chains cross the tile at mid height, four tracks per pin, sums below
# the command. Each west pin takes the y of its east partner.
set chain_pins [concat [port_names sum_i_*] [port_names cmd_o_*]]
set stride 4
set pitch_dbu [[[[ord::get_db] getTech] findLayer $pin_layer_horizontal] getPitch]
set band_low [expr {$die_middle - [llength $chain_pins] * $stride * $pitch_dbu / 2}]
set east_tracks [free_tracks $pin_layer_horizontal $band_low $core_high {} $stride]
place_edge_pins $chain_pins $pin_layer_horizontal east $east_tracks

foreach group {sum_i_ cmd_o_} {
  foreach name [port_names ${group}*] {
    set facing [string map [list $group $pair_partner($group)] $name]
    place_facing_pin $facing $name $pin_layer_horizontal west
  }
}
