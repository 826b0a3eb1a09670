# ----------------------------------------------------------------------------
# top_wire_above_m7.tcl : hresp and irq wires on M8, one across the keep-out
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Path on $layer through points in um, with a via up to $via_layer after the
# first point when given
proc add_path {port layer points {via ""}} {
  global block tech micron
  set net  [[$block findBTerm $port] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  foreach {x y} $points {
    $encoder addPoint [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    if {$via ne ""} {
      $encoder addTechVia [$tech findVia $via]
      set via ""
    }
  }
  $encoder end
}

add_path hresp M7 {10.0 30.0 60.0 30.0} VIA78
add_path irq M8 {100.0 50.0 150.0 50.0}
