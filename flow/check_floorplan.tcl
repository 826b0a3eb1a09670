# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source $::env(LEVEL_DIR)/design.tcl
source $::env(LEVEL_DIR)/settings.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/checks/common.tcl

set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb
if {[info exists ::env(FAULTS)]} {
  puts "Faults from $::env(FAULTS)"
  source $::env(FAULTS)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc area_um2 {box} {
  return [expr {[$box area] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}]
}

proc cell_area_um2 {some_block {skip_taps 0}} {
  set area 0.0
  foreach inst [$some_block getInsts] {
    set master [$inst getMaster]
    if {$skip_taps && [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([$some_block getDbUnitsPerMicron])**2}]
}

# The net that a net's value comes from, looking back through repair buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

# Whether a shape reaches into an area {x_low y_low x_high y_high}, in DBU
proc overlaps {shape area} {
  lassign $area x_low y_low x_high y_high
  return [expr {[$shape xMax] > $x_low && [$shape xMin] < $x_high &&
                [$shape yMax] > $y_low && [$shape yMin] < $y_high}]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set faults {}
set die [$block getDieArea]
set side [dbu $die_side_um]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $side || [$die yMax] != $side} {
  lappend faults "die [microns [$die xMax]] x [microns [$die yMax]] um, planned $die_side_um square"
}
verdict outline $faults "$die_side_um x $die_side_um um"

set faults {}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set core_um2 [area_um2 [$block getCoreArea]]
set planned [expr {100.0 * [cell_area_um2 $floorplan_block 1] / $core_um2}]
if {abs($planned - $utilization_pct) > $utilization_tolerance_pct} {
  lappend faults [format "netlist with scan flops fills %.1f%% of the core, target %s%% within %s" \
    $planned $utilization_pct $utilization_tolerance_pct]
}
set placed [expr {100.0 * [cell_area_um2 $block] / $core_um2}]
if {$placed > $placed_utilization_max_pct} {
  lappend faults [format "placed cells and taps fill %.1f%%, ceiling %s%%" $placed $placed_utilization_max_pct]
}
verdict utilization $faults [format "%.1f%% at floorplan, %.1f%% placed" $planned $placed]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set faults {}
foreach keepout $keepouts {
  set area [lmap value $keepout {dbu $value}]
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $area]} {
      lappend faults "instance [$inst getName] in keep-out $keepout"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[overlaps [$bpin getBBox] $area]} {
        lappend faults "pin [$bterm getName] in keep-out $keepout"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $area]} {
          lappend faults "[$net getName] strap in keep-out $keepout"
          break
        }
      }
    }
  }
}
verdict keep-outs $faults "[llength $keepouts] in the settings, all clear"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set faults {}
set grid [$tech getManufacturingGrid]
set supply_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_vertical} {
        lappend supply_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

array set pin_centre {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq ""} {
    lappend faults "$name has no planned edge"
    continue
  }
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pin shapes"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set box [[lindex $bpins 0] getBBox]
  set expected [expr {$edge in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$layer ne $expected} {
    lappend faults "$name on $layer, planned $expected"
  }
  set touches [dict create \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}]]
  if {![dict get $touches $edge]} {
    lappend faults "$name is not on the $edge edge"
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid} {
      lappend faults "$name off the manufacturing grid"
      break
    }
  }
  set centre [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$centre ni [layer_tracks $layer]} {
    lappend faults "$name at [microns $centre] um is off the $layer tracks"
  }
  if {$layer eq $pin_layer_vertical} {
    foreach strap $supply_straps {
      if {[$box xMax] > [lindex $strap 0] && [$box xMin] < [lindex $strap 1]} {
        lappend faults "$name under a supply strap"
      }
    }
  }
  set pin_centre($name) [list $edge $centre]
}
set occupied {}
foreach name [array names pin_centre] {
  set key [join $pin_centre($name) :]
  if {[dict exists $occupied $key]} {
    lappend faults "$name and [dict get $occupied $key] share a track"
  }
  dict set occupied $key $name
}
verdict "pin sides" $faults "$signal_pins signal pins on their edges, layers and tracks"

set faults {}
set pairs 0
foreach {near far} $pin_pairs {
  foreach name [array names pin_centre $near*] {
    set partner [string map [list $near $far] $name]
    if {![info exists pin_centre($partner)]} {
      lappend faults "$name has no partner $partner"
      continue
    }
    set offset [expr {[lindex $pin_centre($partner) 1] - [lindex $pin_centre($name) 1]}]
    if {$offset != 0} {
      lappend faults "$partner is [microns $offset] um off $name"
    }
    incr pairs
  }
}
verdict "pin alignment" $faults "$pairs facing pairs at zero offset"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set faults {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "[$inst getName] in [$inst getOrient], planned $macro_orientations"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[$inst getName] is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
}
verdict macros $faults "$macros placed, fixed and oriented as planned"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The limits are the specification's, in the locked limits file
set faults {}
set limits [read [open signoff/$design.limits.toml]]
if {![regexp {\ntop_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> top_supply_layer]} {
  lappend faults "signoff/$design.limits.toml names no top_layer and top_supply_layer"
} else {
  if {[layer_number $max_routing_layer] > [layer_number $top_layer]} {
    lappend faults "the flow routes up to $max_routing_layer, the limit is $top_layer"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
        if {$level > [layer_number $limit]} {
          lappend faults "pin [$bterm getName] on [[$shape getTechLayer] getName], limit $limit"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
          lappend faults "[$net getName] strap on [$layer getName], limit $top_supply_layer"
          break
        }
      }
    }
  }
}
verdict "routing layers" $faults "signals up to $max_routing_layer, supply up to $top_supply_layer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set faults {}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    if {[source_net [[$inst findITerm SE] getNet]] ne $enable_net} {
      lappend faults "clock gate [$inst getName] test enable is not on $scan_enable_port"
    }
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  incr flops
  if {![string match SDFH* $name]} {
    lappend faults "[$inst getName] is a $name, not a scan flop"
    continue
  }
  if {[source_net [[$inst findITerm SE] getNet]] ne $enable_net} {
    lappend faults "[$inst getName] SE is not on $scan_enable_port"
  }
}
foreach port {scan_in scan_out} {
  set bits [llength [port_names $port*]]
  if {$bits != $scan_chains} {
    lappend faults "$port has $bits bits for $scan_chains chains"
  }
}
verdict "scan flops" $faults "$flops scan flops on $scan_enable_port, $scan_chains chain ports"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan inputs and output ports reached from a net, through buffers
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set faults {}
array set domain_of {}
foreach domain $scan_domains {
  lassign $domain clock heads tails
  foreach inst [scan_flops_of_clock $clock] {
    set domain_of([$inst getName]) $clock
  }
}
array set on_chain {}
set lengths {}
foreach domain $scan_domains {
  lassign $domain clock heads tails
  foreach head $heads tail $tails {
    set net [[$block findBTerm $head] getNet]
    set length 0
    set last ""
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $head: [llength $loads] scan loads after [expr {$last eq {} ? $head : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {$item ne $tail} {
          lappend faults "chain $head ends on $item, not $tail"
        }
        break
      }
      set name [$item getName]
      if {[info exists on_chain($name)]} {
        lappend faults "chain $head meets $name a second time"
        break
      }
      set on_chain($name) $head
      if {![info exists domain_of($name)] || $domain_of($name) ne $clock} {
        lappend faults "chain $head of $clock holds $name of another clock"
      }
      set last $item
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {$last ne "" && [string match *stage1_reg [$last getName]]} {
      lappend faults "chain $head ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
}
if {[array size on_chain] != $flops} {
  lappend faults "[array size on_chain] of $flops scan flops are on a chain"
}
verdict "scan chains" $faults "[llength $lengths] chains of $lengths flops, one clock each"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
