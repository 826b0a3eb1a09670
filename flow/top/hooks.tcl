# ----------------------------------------------------------------------------
# hooks.tcl : scu legalization steps
# ----------------------------------------------------------------------------

# Buffers that repair and the port step add join no group. Buffers and
# inverters that nets join into one tree are taken together, and a tree
# whose other cells all lie in one region joins that region. Ports do not
# count, so a port buffer joins the unit that it serves. From global
# routing on, a buffer of any other tree that stands inside a region joins
# the region it stands in.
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

  # From the clock tree on, a buffer of a tree that spans several units,
  # which repair placed inside a region, joins that region. Left out, it
  # had to leave the region: the control unit's region is closed in by the
  # keep-out, the sponge's fence and the join's region, so legalization took
  # such buffers 66 um to the stream strip, and a buffer in the challenge
  # unit's region went 56 um to its north edge; the challenge unit's result
  # then reached the result FIFO 113 ps late (run 22). Applied at placement
  # as well, the rule kept 331 more buffers in regions, and the tree and
  # global routing came out worse (run 23). Applied from global routing
  # only, it let the clock tree stage's legalization take four buffers
  # that setup repair had put on the sponge's absorb_header path, inside
  # the sponge's fence, 49 to 55 um south to the strip: that path went from
  # met to -92.9 ps at SS (run 34).
  if {!([info exists ::clock_tree_built] && $::clock_tree_built) && ![grt::have_routes]} {
    return $joined
  }
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  foreach name [array names parent] {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Centre of the other pins on a cell's signal nets, in database units, or
# the cell's own centre where it has none
proc connection_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set bounds [[$other getInst] getBBox]
      set sum_x [expr {$sum_x + ([$bounds xMin] + [$bounds xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$bounds yMin] + [$bounds yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {!$count} {
    set bounds [$inst getBBox]
    return [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Global placement leaves some cells on macros, in the keep-out or inside a
# region of another unit, where the legalizer searches long for a site. The
# legalizer keeps every other cell out of a region, whatever its type. Each
# such cell is first moved just clear of the box, on the free side nearest
# to the other pins of its nets. Moved to the side nearest to itself, a
# scan enable buffer that repair had put on tile r0c0 went to the west
# margin, 80 um from its loads, and its input's slew at SS was 0.99 ns
# against 0.32 (run 25).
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
      lassign [connection_centre $inst] target_x target_y
      set sides {}
      foreach {new_x new_y} [list \
          [expr {$x0 - $width - $gap}] [$bounds yMin] \
          [expr {$x1 + $gap}] [$bounds yMin] \
          [$bounds xMin] [expr {$y0 - $height - $gap}] \
          [$bounds xMin] [expr {$y1 + $gap}]] {
        set distance [expr {abs($new_x + $width / 2 - $target_x) + abs($new_y + $height / 2 - $target_y)}]
        lappend sides [list $distance $new_x $new_y]
      }
      foreach side [lsort -real -index 0 $sides] {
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

# Cells of a group that stand outside its region, such as buffers that join
# a region from where repair put them, move just inside its box. With any
# such cell left outside, even by a fraction of a site, the legalizer gives
# up placing the group's cells near where global placement put them and
# stacks them against the region's edges: the sponge's cells then filled
# 95% of some 10 um bins and 5% of others, for 27% more wire length (a
# scratch placement with the fence at x 46 um, with 88 such cells in the
# four groups; brought inside, legalization added 3%).
proc bring_cells_into_regions {} {
  set block [ord::get_db_block]
  set moved 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set bounds [$inst getBBox]
        set width  [expr {[$bounds xMax] - [$bounds xMin]}]
        set height [expr {[$bounds yMax] - [$bounds yMin]}]
        set x [expr {min(max([$bounds xMin], [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max([$bounds yMin], [$box yMin]), [$box yMax] - $height)}]
        if {$x != [$bounds xMin] || $y != [$bounds yMin]} {
          $inst setLocation $x $y
          incr moved
        }
      }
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
  puts "Cells moved into their own regions: [bring_cells_into_regions]"
  if {[catch {detailed_placement -max_displacement $max_displacement_um} message]} {
    puts "Legalization within $max_displacement_um um failed ($message); retried within 200 um"
    detailed_placement -max_displacement {200 100}
  }
}

# The global route stage's slew and setup repair leave their buffers where
# they put them until the hold repair, whose own legalization keeps them out
# of the fences and places each within about 27 um. In run 34, 94 of them
# stood in the sponge's fence and 11 on an SRAM, and the hold repair stopped
# (DPL-0036 on 444 cells). They are legalized by the steps above first.
proc before_hold_repair {} {
  legalize_cells
}
