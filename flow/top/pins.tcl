# ----------------------------------------------------------------------------
# pins.tcl : scu pin placement
# ----------------------------------------------------------------------------

# South pins stay off the x ranges of the M5 strap pairs, so that their wires
# leave straight on M5.
lassign $strap_m5 width spacing pitch offset
set clearance [expr {2 * 0.048}]
set strap_keepouts {}
set core_left [microns [[$block getCoreArea] xMin]]
for {set x [expr {$core_left + $offset}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
  lappend strap_keepouts [list [dbu [expr {$x - $width / 2 - $clearance}]] \
    [dbu [expr {$x + 1.5 * $width + $spacing + $clearance}]]]
}

# Spread pins in list order over an edge segment (um), from its west or south
# end, on evenly spaced free tracks of the edge's layer
proc spread_pins {names edge from to} {
  global pin_layer_vertical pin_layer_horizontal strap_keepouts
  if {$edge in {south north}} {
    set layer $pin_layer_vertical
    set tracks [free_tracks $layer [dbu $from] [dbu $to] $strap_keepouts]
  } else {
    set layer $pin_layer_horizontal
    set tracks [free_tracks $layer [dbu $from] [dbu $to] {}]
  }
  set stride [expr {[llength $tracks] / [llength $names]}]
  if {$stride < 2} {
    error "[llength $names] pins need more than [llength $tracks] tracks between $from and $to um"
  }
  set chosen {}
  for {set index [expr {$stride / 2}]} {[llength $chosen] < [llength $names]} {incr index $stride} {
    lappend chosen [lindex $tracks $index]
  }
  place_edge_pins $names $layer $edge $chosen
}

set keepout_edge [lindex $keepout 2]

# ----------------------------------------------------------------------------
# South edge: results below the sponge
# ----------------------------------------------------------------------------
set result_pins [concat dout_valid dout_ready dout_last [port_names dout_data*]]
spread_pins $result_pins south [expr {$keepout_edge + 2.0}] $pair_start

# Chain 8 runs on fabric_clk, so its pins stand beside the keep-out, nearest
# the control logic above it.
spread_pins {scan_in[8] scan_out[8]} south $keepout_edge [expr {$keepout_edge + 2.0}]

# ----------------------------------------------------------------------------
# South edge: input slots below their SRAM pairs
# ----------------------------------------------------------------------------
set din_bits   [port_names din_data*]
for {set column 0} {$column < 4} {incr column} {
  set pair_x [snap [expr {$pair_start + $column * $pair_pitch}] $grid_x]
  set slot   [lrange $din_bits [expr {128 * $column}] [expr {128 * $column + 127}]]
  spread_pins $slot south $pair_x [expr {$pair_x + $pair_width}]
  set gap_from($column) [expr {$pair_x + $pair_width}]
  if {$column < 3} {
    set gap_to($column) [snap [expr {$pair_start + ($column + 1) * $pair_pitch}] $grid_x]
  } else {
    set gap_to($column) $die_width
  }
}

# ----------------------------------------------------------------------------
# South edge: clock, reset, stream control and scan between the pairs
# ----------------------------------------------------------------------------
# core_clk enters between pairs 0 and 1, near the middle of the tile array
# and beside the sponge, the largest group of flops.
spread_pins {scan_in[0] scan_out[0] core_rst_n din_valid core_clk din_ready scan_en scan_in[4] scan_out[4]} \
  south $gap_from(0) $gap_to(0)
for {set column 1} {$column < 4} {incr column} {
  set chain [expr {$column + 4}]
  spread_pins [list "scan_in\[$column\]" "scan_out\[$column\]" "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    south $gap_from($column) $gap_to($column)
}

# ----------------------------------------------------------------------------
# West edge: fabric clock, reset, AHB-Lite and interrupt above the keep-out
# ----------------------------------------------------------------------------
# fabric_rst_n gates hreadyout, hresp and irq without a register, within the
# 100 ps that their output budget leaves of its bound, so it stands beside them.
set fabric_pins [concat fabric_clk hsel hwrite hready \
  [port_names htrans*] [port_names hsize*] [port_names haddr*] [port_names hwdata*] \
  [port_names hrdata*] hreadyout fabric_rst_n hresp irq]
spread_pins $fabric_pins west [expr {[lindex $keepout 3] + 1.0}] [expr {$row_y(0) - 1.0}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$term getName] has no place"
  }
}
