# ----------------------------------------------------------------------------
# check_pins_top.tcl : tile pin pairs across the top's channels
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "FAIL pins: $message"
  exit 1
}

source flow/checks/common.tcl

set block [read_top_database $::env(TOP_ODB)]
set units [$block getDbUnitsPerMicron]

array set tile_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_tile" &&
      [regexp {^u_tile_r([01])c([0-3])$} [$inst getName] -> row column]} {
    set tile_at($row,$column) $inst
  }
}
if {[array size tile_at] != 8} {
  stop "the top holds [array size tile_at] tiles named u_tile_r{row}c{column}, not 8"
}

# ----------------------------------------------------------------------------
# Pin pairs
# ----------------------------------------------------------------------------
# Per channel: the near tile and its edge, the far tile and its edge, and the
# pin prefixes that face each other, near then far
set channels {}
foreach row {0 1} {
  foreach column {0 1 2} {
    lappend channels [list $tile_at($row,$column) east $tile_at($row,[expr {$column + 1}]) west \
      {sum_i_ sum_o_ cmd_o_ cmd_i_}]
  }
}
foreach column {0 1 2 3} {
  lappend channels [list $tile_at(0,$column) north $tile_at(1,$column) south \
    {pass_rd_o_ feed_rd_ pass_wr_i_ feed_wr_}]
}

# Layer and box of a tile pin, in the top's coordinates
proc pin_shape {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [list [lsort -unique $layers] [$iterm getBBox] $iterm]
}

# Whether a pin box reaches the named edge of its tile
proc on_edge {box inst edge} {
  set outline [$inst getBBox]
  switch $edge {
    east  { return [expr {[$box xMax] == [$outline xMax]}] }
    west  { return [expr {[$box xMin] == [$outline xMin]}] }
    north { return [expr {[$box yMax] == [$outline yMax]}] }
    south { return [expr {[$box yMin] == [$outline yMin]}] }
  }
}

set faults {}
set pairs 0
set joined 0
foreach channel $channels {
  lassign $channel near near_edge far far_edge prefixes
  set label "[$near getName] $near_edge to [$far getName] $far_edge"
  set channel_pairs 0
  set channel_faults {}
  foreach {near_prefix far_prefix} $prefixes {
    foreach mterm [[$near getMaster] getMTerms] {
      set name [$mterm getName]
      if {![string match $near_prefix* $name]} {
        continue
      }
      set partner $far_prefix[string range $name [string length $near_prefix] end]
      set near_pin [pin_shape $near $name]
      set far_pin  [pin_shape $far $partner]
      if {![llength $far_pin]} {
        lappend channel_faults "$name has no partner $partner"
        continue
      }
      lassign $near_pin near_layers near_box near_iterm
      lassign $far_pin far_layers far_box far_iterm
      incr pairs
      incr channel_pairs

      if {[llength $near_layers] != 1 || $near_layers ne $far_layers} {
        lappend channel_faults "$name on $near_layers, $partner on $far_layers"
      }
      if {![on_edge $near_box $near $near_edge] || ![on_edge $far_box $far $far_edge]} {
        lappend channel_faults "$name or $partner is not on its edge"
      }
      # Centres are compared doubled, so that an odd DBU offset is kept
      if {$near_edge eq "east"} {
        set offset [expr {([$far_box yMin] + [$far_box yMax]) - ([$near_box yMin] + [$near_box yMax])}]
      } else {
        set offset [expr {([$far_box xMin] + [$far_box xMax]) - ([$near_box xMin] + [$near_box xMax])}]
      }
      if {$offset != 0} {
        lappend channel_faults [format "%s is %.4f um off %s" $partner [expr {$offset / 2.0 / $units}] $name]
      }
      set near_net [$near_iterm getNet]
      if {$near_net ne "NULL" && $near_net eq [$far_iterm getNet]} {
        incr joined
      }
    }
  }
  if {!$channel_pairs} {
    lappend channel_faults "no pin pairs"
  }
  if {[llength $channel_faults]} {
    lappend faults "$label: [llength $channel_faults] faults in $channel_pairs pairs, first [lindex $channel_faults 0]"
  }
}

if {[llength $faults]} {
  puts "FAIL pin alignment: faults in [llength $faults] of [llength $channels] channels, $pairs pairs in all"
  foreach fault $faults {
    puts "     $fault"
  }
  exit 1
}
puts "PASS pin alignment: $pairs pin pairs across [llength $channels] channels at zero offset, $joined of them on one net"
