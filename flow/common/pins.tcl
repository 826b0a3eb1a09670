# ----------------------------------------------------------------------------
# pins.tcl : pin placement on routing tracks
# ----------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ports whose names match a glob, bus bits in index order
proc port_names {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set index -1
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
  }
  set names {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
    lappend names [lindex $entry 2]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Track coordinates of a layer across its preferred direction, in DBU
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Tracks between two coordinates (DBU) that stay clear of every keep-out
# interval {low high}, taking every stride-th free track
proc free_tracks {layer_name low high keepouts {stride 1}} {
  set free {}
  foreach track [layer_tracks $layer_name] {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach interval $keepouts {
      if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  set taken {}
  for {set i 0} {$i < [llength $free]} {incr i $stride} {
    lappend taken [lindex $free $i]
  }
  return $taken
}

# The free track nearest to a coordinate (DBU)
proc nearest_track {tracks target} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

# Pin of minimum width on the track, reaching into the die from its edge
proc place_edge_pin {name layer_name edge track} {
  set block  [ord::get_db_block]
  set layer  [[[ord::get_db] getTech] findLayer $layer_name]
  set die    [$block getDieArea]
  set width  [$layer getWidth]
  set length [expr {max(4 * [$layer getPitch], 2 * $width)}]
  set half   [expr {$length / 2}]
  switch $edge {
    south { set x $track; set y [expr {[$die yMin] + $half}] }
    north { set x $track; set y [expr {[$die yMax] - $half}] }
    west  { set x [expr {[$die xMin] + $half}]; set y $track }
    east  { set x [expr {[$die xMax] - $half}]; set y $track }
  }
  if {$edge in {south north}} {
    set size [list [microns $width] [microns $length]]
  } else {
    set size [list [microns $length] [microns $width]]
  }
  place_pin -pin_name $name -layer $layer_name \
    -location [list [microns $x] [microns $y]] -pin_size $size -placed_status
}

# Pins in order on consecutive tracks
proc place_edge_pins {names layer_name edge tracks} {
  if {[llength $names] > [llength $tracks]} {
    error "[llength $names] pins on the $edge edge need more than [llength $tracks] free tracks"
  }
  foreach name $names track [lrange $tracks 0 [expr {[llength $names] - 1}]] {
    place_edge_pin $name $layer_name $edge $track
  }
}

# A pin at the track of another pin on the opposite edge
proc place_facing_pin {name partner layer_name edge} {
  set box [[lindex [[[ord::get_db_block] findBTerm $partner] getBPins] 0] getBBox]
  if {$edge in {south north}} {
    set track [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set track [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  place_edge_pin $name $layer_name $edge $track
}
