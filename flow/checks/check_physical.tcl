# ----------------------------------------------------------------------------
# check_physical.tcl : utilization, SLVT share and tile channels
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/tile/settings.tcl

# Limits of the specification
set slvt_share_max_pct 28
set channel_max_um     10

set failures 0

proc verdict {name faults detail} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: $detail"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
  } else {
    puts "PASS $name: $detail"
  }
}

proc stop {message} {
  puts "FAIL physical: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
foreach name {TILE_ODB TILE_FLOORPLAN_ODB TOP_ODB} {
  if {![file readable $::env($name)]} {
    stop "$::env($name) is missing"
  }
}
read_db $::env(TILE_ODB)
set tile_block [ord::get_db_block]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_ODB)
set top_block [[$top_db getChip] getBlock]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TILE_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
puts "tile $::env(TILE_ODB) and $::env(TILE_FLOORPLAN_ODB), top $::env(TOP_ODB)"

if {[info exists ::env(FAULTS)]} {
  puts "Faults from $::env(FAULTS)"
  source $::env(FAULTS)
}

foreach {block name} [list $tile_block scu_tile $top_block scu] {
  if {[$block getName] ne $name} {
    stop "the database of $name holds [$block getName]"
  }
}

# Logic cells by threshold flavour, with their area. Taps, fillers, decaps
# and endcaps have no signal pin and are left out, as are macros.
# With a list of names, only those instances count.
proc survey {block {names {}}} {
  set survey [dict create cells 0 slvt 0 area 0.0]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[llength $names] && ![dict exists $names [$inst getName]]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      continue
    }
    dict incr survey cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr survey slvt
    }
    dict set survey area [expr {[dict get $survey area] + \
      double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $survey
}

proc share_pct {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set tile [survey $tile_block]
set top  [survey $top_block]
if {![dict get $tile cells] || ![dict get $top cells]} {
  stop "a database holds no logic cells"
}

# ----------------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------------
# The target sizes the outline for the synthesized logic with its scan
# flops, so the judged figure counts the final cells of those instances,
# found by name in the floorplan's database. Clock tree, port, repair and
# hold buffers added later are given as the final figure.
set netlist_names [dict create]
foreach inst [$floorplan_block getInsts] {
  dict set netlist_names [$inst getName] 1
}
set netlist [survey $tile_block $netlist_names]
set units [$tile_block getDbUnitsPerMicron]
set core_um2 [expr {double([[$tile_block getCoreArea] area]) / $units / $units}]
set utilization [share_pct [dict get $netlist area] $core_um2]
set final_utilization [share_pct [dict get $tile area] $core_um2]
set faults {}
if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
  lappend faults [format "%.1f%% is off %s%% by more than %s" $utilization $utilization_pct $utilization_tolerance_pct]
}
verdict "tile utilization" $faults [format \
  "%.1f um2 of synthesized cells in a %.1f um2 core, %.1f%%, target %s%% within %s; all logic cells %.1f%%" \
  [dict get $netlist area] $core_um2 $utilization $utilization_pct $utilization_tolerance_pct $final_utilization]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The unit counts the top's own cells and eight tiles
set tiles 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_tile"} {
    incr tiles
  }
}
set unit_cells [expr {[dict get $top cells] + $tiles * [dict get $tile cells]}]
set unit_slvt  [expr {[dict get $top slvt] + $tiles * [dict get $tile slvt]}]

set faults {}
set details {}
foreach {name slvt cells} [list tile [dict get $tile slvt] [dict get $tile cells] \
                                top  [dict get $top slvt]  [dict get $top cells] \
                                unit $unit_slvt $unit_cells] {
  set share [share_pct $slvt $cells]
  lappend details [format "%s %.1f%% (%d of %d)" $name $share $slvt $cells]
  if {$share > $slvt_share_max_pct} {
    lappend faults [format "%s has %.1f%% SLVT cells" $name $share]
  }
}
verdict "SLVT share" $faults "[join $details {, }], limit $slvt_share_max_pct%"

# ----------------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------------
array set tile_box {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} {
    continue
  }
  if {![regexp {^u_tile_r([01])c([0-3])$} [$inst getName] -> row column]} {
    stop "tile instance [$inst getName] has no row and column in its name"
  }
  set tile_box($row,$column) [$inst getBBox]
}
if {[array size tile_box] != 8} {
  stop "the top holds [array size tile_box] tiles, not 8"
}

# Each channel: its name, the width, and the extent that the tiles share
set channels {}
set units [$top_block getDbUnitsPerMicron]
foreach row {0 1} {
  foreach column {0 1 2} {
    set west $tile_box($row,$column)
    set east $tile_box($row,[expr {$column + 1}])
    lappend channels [list r${row}c$column-r${row}c[expr {$column + 1}] \
      [expr {[$east xMin] - [$west xMax]}] \
      [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]]
  }
}
foreach column {0 1 2 3} {
  set lower $tile_box(0,$column)
  set upper $tile_box(1,$column)
  lappend channels [list r0c$column-r1c$column \
    [expr {[$upper yMin] - [$lower yMax]}] \
    [expr {min([$lower xMax], [$upper xMax]) - max([$lower xMin], [$upper xMin])}]]
}

set faults {}
set widths {}
foreach channel $channels {
  lassign $channel name width shared
  set width_um [expr {double($width) / $units}]
  lappend widths $width_um
  if {$shared <= 0} {
    lappend faults "tiles $name do not face each other"
  } elseif {$width <= 0} {
    lappend faults [format "tiles %s overlap by %.3f um" $name [expr {-$width_um}]]
  } elseif {$width_um > $channel_max_um} {
    lappend faults [format "channel %s is %.3f um wide" $name $width_um]
  }
}
verdict channels $faults [format "%d channels from %.3f to %.3f um, limit %s um" \
  [llength $channels] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_max_um]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_physical: $failures checks failed"
  exit 1
}
puts "check_physical: all checks passed"
