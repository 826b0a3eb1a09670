# ----------------------------------------------------------------------------
# clock_tree.tcl : scu clock tree steps, sourced by the clock tree stage
# ----------------------------------------------------------------------------
# The tree builder takes every clock sink that is not a flop as one sink of a
# macro tree, and a clock gate's own subtree as its insertion delay; it then
# delays the register tree until both meet. With the tiles on that macro
# tree, their insertion delay set the target for everything, and the top's
# flops came between 121 and 1,036 ps at SS (runs 11 to 15 in
# runs/top_clock.rst). With the tiles off the net, the builder balanced the
# clock gates and the register tree within 316 to 428 ps (run 16).
#
# So the tree is built in four steps:
#  - the builder's tree for the top's flops and clock gates, with the tiles'
#    and the SRAMs' clock pins taken off the net;
#  - delay cells ahead of every early leaf of that tree, until the leaves
#    meet the latest of them, with the share that all leaves below a clock
#    gate need put ahead of the gate (see below);
#  - the SRAMs' clock pins hang, each through a buffer of its own, on a net
#    of the ungated register tree that switches some 100 ps before the top's
#    flops (see below);
#  - the tiles get a trunk of their own from the clock port: a root at the
#    port, repeaters up to a split between the two tile rows, one buffer a
#    row and one leaf buffer for each pair of neighbouring tiles. The builder
#    cannot build that trunk in the same session (a second call stops in its
#    characterization, CTS-0065).
# Delay cells then go ahead of whichever part is early, the tiles' trunk or
# the builder's tree, until the tiles' flops (clock pin plus the tile's
# insertion delay from its view) and the top's flops meet within one cell.

source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/clock_gates.tcl

# Trunk buffers, and the longest wire that one of them drives on the way
# from the port to the split
set tile_trunk_buffer  BUFx16f
set tile_trunk_step_um 120.0
set clock_delay_buffer BUFx4

proc before_clock_tree {} {
  global sram_clock_pins tile_clock_pins
  puts "Clock gate copies: [split_clock_gates 200 20.0]"
  set block [ord::get_db_block]
  set sram_clock_pins {}
  set tile_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      set iterm [$inst findITerm clk]
      lappend sram_clock_pins $iterm
      $iterm disconnect
    } elseif {$master eq "scu_tile"} {
      set iterm [$inst findITerm core_clk]
      lappend tile_clock_pins $iterm
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"
  puts "Tile clock pins taken off the tree: [llength $tile_clock_pins]"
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

# The SRAMs need 50 ps of hold at their inputs, which the flops that feed
# them launch on the same clock. Hung on the nearest leaf of the register
# tree, an SRAM was clocked as late as those flops or later (run 18). Each
# SRAM's clock pin therefore hangs, through a buffer of its own, on the net
# of the ungated register tree within reach whose driver switches latest but
# at least sram_clock_advance_ps before the top's flops' mean arrival at SS,
# with delay cells that make up for a tap that switches earlier.
# Without the buffer, the pins and their wires slowed the nets they hung on
# and every flop behind them (up to 120 ps in run 21's trials). Reads gain
# the advance and have setup to spare: the SRAM's clock-to-output is 218 ps
# in a 1,000 ps cycle.
set sram_clock_advance_ps 100.0
set sram_clock_reach_um   30.0

proc hang_sram_clocks {} {
  global sram_clock_pins sram_clock_advance_ps sram_clock_reach_um clock_delay_buffer
  set block [ord::get_db_block]
  # The SRAM's own buffer takes about 24 ps
  set target [expr {[mean_clock_arrival core_clk ss] - $sram_clock_advance_ps - 24.0}]
  set index 0

  # Register tree nets early enough, with their drivers' places
  set taps {}
  set port_net [[$block findBTerm core_clk] getNet]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated_clock_net $net $port_net]} {
      continue
    }
    set arrival [clock_arrival_ps [$inst getName]/Y]
    if {$arrival <= $target} {
      lappend taps [list $net $arrival {*}[$inst getLocation]]
    }
  }
  if {![llength $taps]} {
    error "no register tree net switches before [format %.1f $target] ps"
  }

  set reach [ord::microns_to_dbu $sram_clock_reach_um]
  foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    # The latest tap within reach, or else the nearest one
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance <= $reach} {
        set score [expr {$target - $arrival}]
      } else {
        set score [expr {1e6 + $distance}]
      }
      if {$best eq "" || $score < $best_score} {
        set best $tap
        set best_score $score
      }
    }
    lassign $best net arrival tap_x tap_y
    # A buffer of its own beside the SRAM keeps the pin and its wire off the
    # register tree's net, and delay cells of about 24 ps each make up for
    # a tap that switches early
    set cells [expr {1 + max(0, int(round(($target - $arrival) / 24.0)))}]
    set sram_net $net
    for {set cell 0} {$cell < $cells} {incr cell} {
      set sram_net [clock_buffer sram_clock_buffer_[incr index] $clock_delay_buffer $x $y $sram_net]
    }
    $iterm connect $sram_net
    puts [format "%s clock on %s through %d cells, tap at %.1f ps at SS (target %.1f ps), %.1f um away" \
      [[$iterm getInst] getName] [$net getName] $cells $arrival $target \
      [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]]
  }
}

# The legalizer keeps every cell out of a fence that is not its member, and
# the level's legalization joins a buffer to a fence only where its whole
# tree lies there. A clock tree spans every unit, so the builder's buffers
# inside the sponge's, the join's and the control fences were moved out, up
# to 60 um from their flops (run 17's trial: the control unit's flops 80 ps
# late). Joining only the buffers with a load in their fence still moved
# register tree buffers by 85 um (runs 18 to 20): the builder had put 58
# clock buffers on SRAMs and 5 on tiles. A clock buffer on a macro or on the
# keep-out now moves just beside it (the largest move was then 22 um), and
# one that then stands in a fence joins it.
proc join_clock_buffers_to_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core  [$block getCoreArea]
  set gap   [ord::microns_to_dbu 1.0]
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] ||
        ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    # Off a macro or the keep-out, to the nearest point beside it
    lassign [$inst getLocation] x y
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set sides [list [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] \
                      [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] \
                      [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
      foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance new_x new_y
        if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
          $inst setLocation $new_x $new_y
          set x $new_x
          set y $new_y
          incr moved
          break
        }
      }
      break
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      $group addInst $inst
      incr joined
      break
    }
  }
  puts "Clock buffers moved off macros and the keep-out: $moved"
  return $joined
}

# A placed clock buffer driven by input_net, in the given group if any;
# returns its output net. The net is named apart from the buffer
# (NAME_net), since Verilog keeps one name space for a module's cells and
# nets, and a parasitics file loses the coupling of a net that shares a
# cell's name.
proc clock_buffer {name cell x y input_net {group NULL}} {
  global vt_list
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell $cell [lindex $vt_list 0]]]
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "clock buffer $name: net ${name}_net exists"
  }
  set inst   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $net
}

# Tile clock trunk from the port; positions in database units
proc build_tile_trunk {} {
  global tile_clock_pins tile_trunk_buffer tile_trunk_step_um
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set step [ord::microns_to_dbu $tile_trunk_step_um]
  set lift [ord::microns_to_dbu 1.0]

  # Pins by row, west to east
  array set rows {}
  foreach iterm $tile_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lappend rows($y) [list $x $iterm]
  }
  set row_ys [lsort -integer [array names rows]]
  set all_x {}
  foreach y $row_ys {
    set rows($y) [lsort -integer -index 0 $rows($y)]
    foreach pin $rows($y) {
      lappend all_x [lindex $pin 0]
    }
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$all_x] + [tcl::mathfunc::max {*}$all_x]) / 2}]
  set split_y  [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]

  # Root at the port, and repeaters on the way up to the split
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
  set core_y [[$block getCoreArea] yMin]
  set net [clock_buffer tile_clock_root $tile_trunk_buffer $port_x $core_y $port_net]
  set distance [expr {abs($centre_x - $port_x) + abs($split_y - $core_y)}]
  set repeaters [expr {int(ceil(double($distance) / $step)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    # Along x first, then up
    set travelled [expr {$distance * $index / ($repeaters + 1)}]
    set along_x [expr {abs($centre_x - $port_x)}]
    if {$travelled <= $along_x} {
      set x [expr {$port_x + ($centre_x > $port_x ? 1 : -1) * $travelled}]
      set y $core_y
    } else {
      set x $centre_x
      set y [expr {$core_y + $travelled - $along_x}]
    }
    set net [clock_buffer tile_clock_repeater_$index $tile_trunk_buffer $x $y $net]
  }
  set split_net [clock_buffer tile_clock_split $tile_trunk_buffer $centre_x $split_y $net]

  # One buffer a row, one leaf for each pair of tiles
  set leaves 0
  foreach y $row_ys {
    set row [lsearch $row_ys $y]
    set row_net [clock_buffer tile_clock_row$row $tile_trunk_buffer $centre_x [expr {$y - $lift}] $split_net]
    set pins $rows($y)
    for {set first 0} {$first < [llength $pins]} {incr first 2} {
      set pair [lrange $pins $first [expr {$first + 1}]]
      set pair_x 0
      foreach pin $pair {
        incr pair_x [lindex $pin 0]
      }
      set pair_x [expr {$pair_x / [llength $pair]}]
      set leaf_net [clock_buffer tile_clock_leaf${row}_[expr {$first / 2}] $tile_trunk_buffer \
        $pair_x [expr {$y - $lift}] $row_net]
      foreach pin $pair {
        [lindex $pin 1] connect $leaf_net
      }
      incr leaves
    }
  }
  puts "Tile clock trunk: $repeaters repeaters, [llength $row_ys] rows, $leaves leaves"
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

# Mean arrival of the tiles' flops and of the top's flops, slow corner
proc tile_clock_offset_ps {} {
  set top [mean_clock_arrival core_clk ss]
  set sum 0.0
  set count 0
  foreach pin [get_pins u_tile_r*/core_clk] {
    set sum [expr {$sum + [clock_arrival_ps [get_full_name $pin]]}]
    incr count
  }
  set tiles [expr {$sum / $count + [tile_insertion_ps]}]
  return [list $tiles $top]
}

# A delay cell between net and the given loads, placed at the driver
proc insert_clock_delay {name net loads x y} {
  global clock_delay_buffer
  set delayed [clock_buffer $name $clock_delay_buffer $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
}

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------
# The builder balances each clock gate's subtree as one sink, and its flops
# came 305 to 438 ps at SS with the gates' subtrees up to 100 ps apart (run
# 20). Hold repair then put 6,244 buffers on paths between such branches,
# most of them in the crowded channels between the SRAMs, and the global
# router sent clock nets hundreds of microns round those channels. Every
# leaf, that is every cell that drives flops' clock pins, whose flops' mean
# arrival lies a delay cell or more before the latest leaves (a percentile
# of the leaves' means), gets delay cells ahead of its clock input.

# Flops' clock pins by the cell that drives them
proc clock_leaf_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
    if {$driver eq ""} continue
    dict lappend groups [$driver getName] "[$inst getName]/CLK"
  }
  return $groups
}

set clock_balance_cells 0

# Setup slack, in ps, of the paths that the flops behind a leaf launch; a
# delay cell ahead of the leaf takes its delay from each of them
proc leaf_launch_slack_ps {pins} {
  set worst 1e30
  foreach pin $pins {
    set flop [string range $pin 0 end-[string length /CLK]]
    foreach output {QN Q} {
      set output_pin [sta::find_pin $flop/$output]
      if {$output_pin eq "" || $output_pin eq "NULL"} {
        continue
      }
      set slack [get_property $output_pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc balance_clock_leaves {percentile step_ps rounding} {
  global setup_margin_ps
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set groups [clock_leaf_groups]
  set means [dict create]
  set all {}
  dict for {driver pins} $groups {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set arrival [core_clock_arrival_ps [sta::find_pin $pin]]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {!$count} continue
    dict set means $driver [expr {$sum / $count}]
    lappend all [expr {$sum / $count}]
  }
  set sorted [lsort -real $all]
  set target [lindex $sorted [expr {int(floor($percentile * ([llength $sorted] - 1)))}]]
  # A leaf gets no more cells than the setup slack of the paths that its
  # flops launch leaves room for. Balanced to the target alone, the leaf of
  # the sponge's absorb_valid register took three cells, which clocked it
  # 37 ps after the state registers that it feeds through 1,600 paths:
  # setup -91.3 ps at SS after the tree (run 26's first tree).
  set counts [dict create]
  set held 0
  dict for {driver mean} $means {
    set steps [expr {($target - $mean) / $step_ps}]
    set count [expr {$rounding eq "floor" ? int(floor($steps)) : int(round($steps))}]
    set slack [leaf_launch_slack_ps [dict get $groups $driver]]
    if {$count >= 1 && $slack < 1e20} {
      set room [expr {int(floor(($slack - $setup_margin_ps) / $step_ps))}]
      if {$room < $count} {
        set count [expr {max(0, $room)}]
        incr held
      }
    }
    dict set counts $driver $count
  }
  puts "Leaf balancing: $held leaves given fewer cells for the setup slack of the paths they launch"
  set counts [hoist_gate_delays $counts]
  set cells 0
  set leaves 0
  dict for {driver count} $counts {
    if {$count < 1} continue
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "clock leaf driver $driver not found"
    }
    incr cells [insert_balance_cells $inst $count]
    incr leaves
  }
  puts [format "Leaf balancing: target %.1f ps, %d delay cells ahead of %d of %d leaves" $target $cells $leaves [dict size $means]]
}

# count delay cells ahead of the clock input of inst, at its place and in its
# group
proc insert_balance_cells {inst count} {
  global clock_delay_buffer
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "clock cell [$inst getName] ($master) has no clock input"
  }
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clock_balance_$::clock_balance_cells $clock_delay_buffer $x $y $net \
               [$inst getGroup]]
    incr ::clock_balance_cells
  }
  $input connect $net
  return $count
}

# A clock gate's enable is timed against the gate's own clock, which comes a
# whole subtree before its flops: the ingress data gate's copy 2 was clocked
# 256 ps before the registers' mean and missed setup on its enable by 47 ps
# (run 21). Where every leaf below a gate needs delay, the delay that they
# share goes ahead of the gate instead, which clocks the gate later by as
# much and leaves its flops where they were. A gate is taken only where its
# subtree holds buffers, flops and the builder's dummy loads (buffers and
# inverters whose output is open) alone, with no other gate or macro pin.
proc gate_subtree_leaves {gate} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      return ""
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_flops 1
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      } elseif {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        return ""
      }
    }
    if {$drives_flops} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [[$iterm getInst] getName]
        }
      }
    }
  }
  return $leaves
}

proc hoist_gate_delays {counts} {
  set block [ord::get_db_block]
  set gates 0
  set hoisted 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set leaves [gate_subtree_leaves $gate]
    if {![llength $leaves] || [dict exists $counts [$gate getName]]} continue
    set shared ""
    foreach leaf $leaves {
      if {![dict exists $counts $leaf]} {
        set shared 0
        break
      }
      set count [dict get $counts $leaf]
      set shared [expr {$shared eq "" ? $count : min($shared, $count)}]
    }
    if {$shared < 1} continue
    insert_balance_cells $gate $shared
    foreach leaf $leaves {
      dict set counts $leaf [expr {[dict get $counts $leaf] - $shared}]
    }
    incr gates
    incr hoisted $shared
  }
  puts "Leaf balancing: $hoisted delay cells ahead of $gates clock gates, taken from their leaves"
  return $counts
}

proc after_clock_tree {} {
  # Arrivals are compared on legal positions: the legalizer moves clock
  # buffers off the macros and out of other units' fences.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      lappend before [list $inst {*}[$inst getLocation]]
    }
  }
  puts "Clock buffers joined to the fence they stand in: [join_clock_buffers_to_regions]"
  legalize_cells
  set moves {}
  foreach entry $before {
    lassign $entry inst x y
    lassign [$inst getLocation] new_x new_y
    lappend moves [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}] [$inst getName]]
  }
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
    puts [format "clock cell moved %.1f um: %s" {*}$move]
  }

  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  # The second pass adds a cell only where a whole one is missing, as the
  # first pass's cells also delay the nets above them a little
  foreach rounding {round floor} {
    estimate_parasitics -placement
    balance_clock_leaves 0.95 24.0 $rounding
  }
  legalize_cells
  estimate_parasitics -placement
  hang_sram_clocks
  build_tile_trunk
  legalize_cells

  estimate_parasitics -placement
  set port_net [[$block findBTerm core_clk] getNet]
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
  set port_y [[$block getCoreArea] yMin]
  set tile_cells 0
  set tree_cells 0
  for {set round 0} {$round < 24} {incr round} {
    lassign [tile_clock_offset_ps] tiles top
    puts [format "tile flops at %.1f ps, top flops at %.1f ps (slow corner)" $tiles $top]
    if {abs($top - $tiles) < 12.0} {
      break
    }
    # The loads of the port net that the delay cell takes: the tiles' root
    # alone, or everything else
    set trunk {}
    set tree  {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match tile_clock_* [[$iterm getInst] getName]]} {
          lappend trunk $iterm
        } else {
          lappend tree $iterm
        }
      }
    }
    if {$top > $tiles} {
      insert_clock_delay tile_clock_delay_$tile_cells $port_net $trunk $port_x $port_y
      incr tile_cells
    } else {
      insert_clock_delay clock_tree_delay_$tree_cells $port_net $tree $port_x $port_y
      incr tree_cells
    }
    estimate_parasitics -placement
  }
  puts "Clock delay cells: $tile_cells ahead of the tiles' trunk, $tree_cells ahead of the top's tree"
}
