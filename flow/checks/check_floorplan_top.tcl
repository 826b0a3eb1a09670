# ----------------------------------------------------------------------------
# check_floorplan_top.tcl : scu database against its floorplan targets
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "FAIL floorplan top: $message"
  exit 1
}

foreach name {TOP_ODB TOP_ROUTED} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set routed $::env(TOP_ROUTED)
if {$routed ni {0 1}} {
  stop "TOP_ROUTED is '$routed', not 0 or 1"
}
source flow/common/kit.tcl
source flow/top/design.tcl
source flow/top/settings.tcl
source flow/common/pins.tcl
source flow/checks/common.tcl

set block [read_top_database $::env(TOP_ODB)]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Keep-out side at the die's south-west corner, tile count and orientation,
# and the edge of each port group, from the specification (5.2 Top)
set keepout_side_um  40.0
set tiles_expected   8
set tile_orientation R0
set port_groups {
  stream  south {din_* dout_*}
  AHB-Lite west {h* irq}
}

set limits_file signoff/$design.limits.toml
if {![file readable $limits_file]} {
  stop "$limits_file is missing"
}
set limits [read [open $limits_file]]
if {![regexp {\ntop_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer]} {
  stop "$limits_file names no top_layer"
}

set failures 0

# Boxes are compared as {x_low y_low x_high y_high} lists, in DBU
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box area} {
  lassign $box x_low y_low x_high y_high
  lassign $area area_x_low area_y_low area_x_high area_y_high
  return [expr {$x_high > $area_x_low && $x_low < $area_x_high &&
                $y_high > $area_y_low && $y_low < $area_y_high}]
}

proc covers {box area} {
  lassign $box x_low y_low x_high y_high
  lassign $area area_x_low area_y_low area_x_high area_y_high
  return [expr {$x_low <= $area_x_low && $y_low <= $area_y_low &&
                $x_high >= $area_x_high && $y_high >= $area_y_high}]
}

proc box_um {box} {
  return [format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $box {microns $value}]]
}

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Routed shapes of a net's wire as {layer kind box}, a via by its top layer.
# The iterator reuses one shape object, so each box is copied at once.
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]
set path_iter [odb::dbWirePathItr]

proc wire_shapes {wire} {
  global path path_item path_iter
  set shapes {}
  $path_iter begin $wire
  while {[$path_iter getNextPath $path]} {
    while {[$path_iter getNextShape $path_item]} {
      set shape [$path_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getTopLayer] "via up to" [corners $shape]]
      } else {
        lappend shapes [list [$shape getTechLayer] "wire on" [corners $shape]]
      }
    }
  }
  return $shapes
}

proc sbox_layer {sbox} {
  if {![$sbox isVia]} {
    return [$sbox getTechLayer]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getTopLayer]
}

set die [$block getDieArea]
set keepout [list [$die xMin] [$die yMin] \
  [expr {[$die xMin] + [dbu $keepout_side_um]}] [expr {[$die yMin] + [dbu $keepout_side_um]}]]
set keepout_text "$keepout_side_um x $keepout_side_um um at the south-west corner"

set routed_nets 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "signal nets with routing: $routed_nets"

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set faults {}
set covered 0
foreach area $keepouts {
  if {[covers [lmap value $area {dbu $value}] $keepout]} {
    set covered 1
  }
}
if {!$covered} {
  lappend faults "the settings' keep-outs {$keepouts} do not cover $keepout_text"
}

# The floorplan closes the keep-out to placement and to every routing layer
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [corners [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend faults "no placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[covers [corners [$obstruction getBBox]] $keepout]} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend faults "no [$layer getName] obstruction covers the keep-out"
  }
}

set cells 0
foreach inst [$block getInsts] {
  set box [corners [$inst getBBox]]
  if {[overlaps $box $keepout]} {
    lappend faults "instance [$inst getName] ([[$inst getMaster] getName]) at [box_um $box]"
  }
  incr cells
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box [corners $shape]
      if {[overlaps $box $keepout]} {
        lappend faults "pin [$bterm getName] [[$shape getTechLayer] getName] shape at [box_um $box]"
        break
      }
    }
    incr pins
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [corners $sbox]
      if {[overlaps $box $keepout]} {
        lappend faults "[$net getName] [[sbox_layer $sbox] getName] supply shape at [box_um $box]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach item [wire_shapes $wire] {
    lassign $item layer kind box
    if {[overlaps $box $keepout]} {
      lappend faults "[$net getName] $kind [$layer getName] at [box_um $box]"
      break
    }
  }
}
verdict keep-out $faults "$keepout_text, clear of $cells instances, $pins pins and\
  the wires of $routed_nets routed signal nets, closed to placement and routing"

# ----------------------------------------------------------------------------
# Port sides
# ----------------------------------------------------------------------------
proc planned_edge {name} {
  global pin_edges
  set edge ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  return $edge
}

set faults {}
set counts {}
foreach {group edge patterns} $port_groups {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[planned_edge $name] ne $edge} {
      lappend faults "$name is planned on the '[planned_edge $name]' edge in the settings, not $edge"
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend faults "$name has no pin shape"
    }
    foreach bpin $bpins {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        lappend faults "$name is not placed"
        continue
      }
      set box [corners [$bpin getBBox]]
      lassign $box x_low y_low x_high y_high
      set on_edge [dict get [dict create \
        south [expr {$y_low == [$die yMin]}] \
        north [expr {$y_high == [$die yMax]}] \
        west  [expr {$x_low == [$die xMin]}] \
        east  [expr {$x_high == [$die xMax]}]] $edge]
      if {!$on_edge} {
        lappend faults "$name at [box_um $box] is not on the $edge edge"
      } elseif {$edge eq "south" && $x_low < [lindex $keepout 2]} {
        lappend faults "$name at [box_um $box] is not east of the keep-out"
      }
    }
  }
  if {!$count} {
    lappend faults "no $group port ($patterns) in the database"
  }
  lappend counts "$count $group ports on the $edge edge"
}
verdict "port sides" $faults "[join $counts {, }], the stream ports east of the keep-out"

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set faults {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tile_* [$inst getName]]} {
    lappend tiles $inst
  }
}
set tile_masters [lsort -unique [lmap inst $tiles {[$inst getMaster] getName}]]
if {[llength $tiles] != $tiles_expected} {
  lappend faults "[llength $tiles] macros named u_tile_*, $tiles_expected expected"
}
if {[llength $tile_masters] > 1} {
  lappend faults "the tiles are instances of [join $tile_masters {, }]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $tile_masters && ![string match u_tile_* [$inst getName]]} {
    lappend faults "[$inst getName] is a [$master getName] not named u_tile_*"
  }
}
foreach inst $tiles {
  if {[$inst getOrient] ne $tile_orientation} {
    lappend faults "[$inst getName] in [$inst getOrient], planned $tile_orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
verdict tiles $faults "[llength $tiles] instances of $tile_masters, all $tile_orientation and fixed"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set faults {}
set limit [layer_level $top_layer]
if {[layer_level $max_routing_layer] > $limit} {
  lappend faults "the settings route signals up to $max_routing_layer, the limit is $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set shapes 0
set highest 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![signal_net $net] || $wire eq "NULL"} {
    continue
  }
  foreach item [wire_shapes $wire] {
    lassign $item layer kind box
    set level [$layer getRoutingLevel]
    incr shapes
    if {$level > $highest} {
      set highest $level
    }
    if {$level > $limit} {
      lappend faults "[$net getName] $kind [$layer getName] at [box_um $box], limit $top_layer"
      break
    }
  }
}
if {$routed && !$routed_nets} {
  lappend faults "the database should be routed and no signal net has wires"
}
if {$routed_nets} {
  set detail "$shapes shapes of $routed_nets routed signal nets up to\
    [[$tech findRoutingLayer $highest] getName], limit $top_layer"
} else {
  set detail "no signal wires yet, the settings route up to $max_routing_layer, limit $top_layer"
}
verdict "routing layers" $faults $detail

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
puts "check_floorplan_top: all checks passed"
