# ----------------------------------------------------------------------------
# hooks.tcl : scu legalization and clock tree steps
# ----------------------------------------------------------------------------

# Buffers that repair and the port step add join no group. Buffers and
# inverters that nets join into one tree are taken together, and a tree
# whose other cells all lie in one region joins that region. Ports do not
# count, so a port buffer joins the unit that it serves.
proc tree_root {name} {
  upvar parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc join_buffers_to_regions {} {
  set block [ord::get_db_block]
  array set parent {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set parent([$inst getName]) [$inst getName]
    }
  }

  # Trees of buffers, and the cells around them
  array set touches {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set buffers {}
    set cells   {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists parent([$inst getName])]} {
        lappend buffers [$inst getName]
      } else {
        lappend cells $inst
      }
    }
    if {![llength $buffers]} {
      continue
    }
    set root [tree_root [lindex $buffers 0]]
    foreach name [lrange $buffers 1 end] {
      set other [tree_root $name]
      if {$other ne $root} {
        set parent($other) $root
      }
    }
    foreach inst $cells {
      set group [$inst getGroup]
      lappend touches($root) [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }

  # Groups around each tree, gathered at its final root
  array set around {}
  foreach root [array names touches] {
    lappend around([tree_root $root]) {*}$touches($root)
  }
  set joined 0
  foreach name [array names parent] {
    set root [tree_root $name]
    if {![info exists around($root)]} {
      continue
    }
    set groups [lsort -unique $around($root)]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$block findGroup [lindex $groups 0]] addInst [$block findInst $name]
      incr joined
    }
  }
  return $joined
}

# Global placement leaves some cells on macros, in the keep-out or inside a
# region of another unit, where the legalizer searches long for a site. The
# legalizer keeps every other cell out of a region, whatever its type. Each
# such cell is first moved just clear of the box, on its nearest free side.
proc evict_misplaced_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set gap   [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bounds [$inst getBBox]
    set width  [expr {[$bounds xMax] - [$bounds xMin]}]
    set height [expr {[$bounds yMax] - [$bounds yMin]}]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 owner
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 || $owner eq [$inst getGroup]} {
        continue
      }
      set sides [list \
        [list [expr {$x - $x0}] [expr {$x0 - $width - $gap}] [$bounds yMin]] \
        [list [expr {$x1 - $x}] [expr {$x1 + $gap}] [$bounds yMin]] \
        [list [expr {$y - $y0}] [$bounds xMin] [expr {$y0 - $height - $gap}]] \
        [list [expr {$y1 - $y}] [$bounds xMin] [expr {$y1 + $gap}]]]
      foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance new_x new_y
        set centre_x [expr {$new_x + $width / 2}]
        set centre_y [expr {$new_y + $height / 2}]
        if {$new_x < [$core xMin] || $new_y < [$core yMin] ||
            $new_x + $width > [$core xMax] || $new_y + $height > [$core yMax]} {
          continue
        }
        set clear 1
        foreach other $boxes {
          lassign $other ox0 oy0 ox1 oy1 other_owner
          if {$centre_x > $ox0 && $centre_x < $ox1 && $centre_y > $oy0 && $centre_y < $oy1 &&
              $other_owner ne [$inst getGroup]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          $inst setLocation $new_x $new_y
          incr moved
          break
        }
      }
      break
    }
  }
  return $moved
}

# Legalization after every repair step. A cell moved clear of a box can still
# be some way from a free site, so the legalizer may move cells up to 60 um in
# each direction.
proc legalize_cells {} {
  global max_displacement_um
  puts "Buffers joined to their regions: [join_buffers_to_regions]"
  puts "Cells moved clear of macros, keep-out and fences: [evict_misplaced_cells]"
  if {[catch {detailed_placement -max_displacement $max_displacement_um} message]} {
    puts "Legalization within $max_displacement_um um failed ($message); retried within 200 um"
    detailed_placement -max_displacement {200 100}
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder puts every sink that is not a flop on one macro tree and
# balances it for the tiles' insertion delay. The clock gates would then be
# clocked a tile's insertion delay early, and their flops with them (hold
# -227 ps in a trial). So the tiles hang on a root buffer of their own at the
# clock port, below which the builder makes a separate tree as it does below
# a clock gate, and delay cells ahead of that buffer then bring the tiles'
# flops level with the top's.
#
# The SRAMs would be clocked early in the same way. Their clock pins are
# taken off the net while the tree is built and then hung on the nearest
# leaf of the ungated register tree.
proc before_clock_tree {} {
  global sram_clock_pins clock_root_buffer vt_list
  source flow/common/pins.tcl
  source flow/common/scan.tcl
  source flow/top/clock_gates.tcl
  puts "Clock gate copies: [split_clock_gates 200 20.0]"
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set sram_clock_pins {}
  set tile_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      set iterm [$inst findITerm clk]
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    } elseif {$master eq "scu_tile"} {
      set iterm [$inst findITerm core_clk]
      lappend tile_clock_pins $iterm
      $iterm disconnect
    }
  }

  # Tile clock root at the port
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell $clock_root_buffer [lindex $vt_list 0]]] tile_clock_root]
  set tile_net [odb::dbNet_create $block tile_clk]
  $tile_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $tile_net
  foreach iterm $tile_clock_pins {
    $iterm connect $tile_net
  }
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found x y
  $root setLocation $x [[$block getCoreArea] yMin]
  $root setPlacementStatus PLACED
  puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"
  puts "Tile clock pins moved to tile_clk: [llength $tile_clock_pins]"
}

# Whether a clock net comes from its port through buffers alone
proc ungated_clock_net {net port_net} {
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# The tiles' insertion delay at the slow corner, from their timing view
proc tile_insertion_ps {} {
  global tile_views
  set file [open $tile_views/scu_tile_ss.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in $tile_views/scu_tile_ss.lib"
  }
  return $value
}

# Mean arrival at the tiles' clock pins and at the top's flops, slow corner
proc tile_clock_offset_ps {} {
  set top [mean_clock_arrival core_clk ss]
  set sum 0.0
  set count 0
  foreach pin [get_pins u_tile_r*/core_clk] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
    set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    incr count
  }
  set tiles [expr {$sum / $count + [tile_insertion_ps]}]
  return [list $tiles $top]
}

proc after_clock_tree {} {
  global sram_clock_pins vt_list
  set block [ord::get_db_block]
  foreach entry $sram_clock_pins {
    lassign $entry iterm port_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set leaf 0
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf || ![ungated_clock_net $net $port_net]} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register tree leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s clock on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  set flavour [lindex $vt_list 0]

  # Delay cells ahead of the tile root until the tiles' flops are no more
  # than one cell's delay ahead of the top's
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set root [$block findInst tile_clock_root]
  set port_net [[$block findBTerm core_clk] getNet]
  for {set added 0} {$added < 24} {incr added} {
    lassign [tile_clock_offset_ps] tiles top
    puts [format "tile flops at %.1f ps, top flops at %.1f ps (slow corner)" $tiles $top]
    if {$top - $tiles < 12.0} {
      break
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx4 $flavour]] tile_clock_delay_$added]
    set net [odb::dbNet_create $block tile_clock_delay_$added]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $net
    [$root findITerm A] connect $net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    set root $delay
    estimate_parasitics -placement
  }
  puts "Tile clock delay cells: $added"
}
