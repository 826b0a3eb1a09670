# ----------------------------------------------------------------------------
# eco.tcl : scu's ECO stage on the routed database, on extracted parasitics
# ----------------------------------------------------------------------------
# The route stage's layout of run 27 (runs/top_27.rst) left 31 router
# violations and, on its extracted parasitics, missed setup by 55.8 ps at SS
# (the push_data multiplexer's AO21x1 cells driving long wires to the
# result FIFO), hold by 14.2 ps at FF (column 0's SRAM address pins), and
# clocked the result's dout_data registers about 90 ps before the mean of
# the registers, against a port budget of 50 ps. This stage mends those on
# the routed database, in this order:
#  - the hold cells between the input ports named below and their input
#    buffers come out;
#  - the port registers' clock: delay cells between a port register clock
#    gate and its subtree, until its registers' mean arrival at SS lies
#    within half a cell of the mean of every core_clk register;
#  - clock leaf buffers far from their registers move to them;
#  - slew and capacitance (repair_design, with margins, the scan enable's
#    tree included), then setup with a small margin,
#    then hold at FF with a margin, keeping off the input ports' nets;
#  - then only new and resized cells are legalized (every other cell is
#    locked), and the placement is checked;
#  - then a second round of the repairs and the legalization, on the
#    estimates of the nets whose cells the first round placed;
#  - the global router guides the nets whose pins, cells or places changed
#    (the other nets keep the route stage's guides), every signal wire
#    comes off, and the detailed router routes the whole layout from the
#    guides, as the route stage did. Where it stops on a pin without an
#    access point (DRT-1231), the wires of that pin's net come off and it
#    starts again (route_on in flow/common/reroute.tcl).
# Timing here is read on the route stage's extracted parasitics; a net
# that an edit makes or changes is estimated from placement until the
# final stage extracts the rerouted layout.

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/reroute.tcl

# Clock gate outputs whose subtrees hold only port registers that the tree
# clocks early: the result's output gate (run 27: its 129 registers at
# 427 to 432 ps at SS on the route stage's parasitics, against a mean of
# 523 ps over the 7,945 core_clk register pins), and two of the three
# copies of the ingress data gate, whose 341 beat_data registers sign-off
# read at 418 to 456 ps at SS in run 31, against a mean of 493.7 ps over
# the 669 port registers and a port skew limit of 50 ps (the first copy's
# 171 registers at 501 to 533 ps)
set eco_port_clock_nets {u_egress.output_clk u_ingress.u_data_gate.u_icg_copy1_gclk
                         u_ingress.u_data_gate.u_icg_copy2_gclk}
set eco_clock_delay_cell BUFx2
# Run 31's repairs met setup at SS with 5.8 ps and hold at FF with 5.0 ps
# on this stage's parasitics; sign-off then read hold at FF -5.4 ps, and
# setup -437.8 ps through the new nets that this stage did not estimate
# then. Both margins are 10 ps.
set eco_setup_margin_ps  10
# On run 27's route stage, sign-off read hold at FF 2.8 ps better than
# this stage's parasitics (-11.4 against -14.2 ps). With the tree's margin
# of 12 ps, 2,006 endpoints would take 2,050 hold buffers; with 5 ps,
# about 250 endpoints are below it.
set eco_hold_margin_ps   10
# Input ports whose hold cells, between the port and its input buffer, are
# taken out. Such cells delay every load of the port, those with setup to
# spare and those without. Global routing's hold repair put two on
# din_valid (run 27), whose path to the ingress data gate's enable then
# missed setup by 45 ps at SS on the route stage's parasitics (35 ps after
# the setup repair), while the hold of its other loads at FF had 23 ps to
# spare with both cells in. The hold repair below keeps off the port nets,
# so that its cells go only on the branches that need them.
set eco_port_hold_chains {din_valid}
# Passes of the detailed router. The route stage came down to 31
# violations in its eight passes (run 27), passes 6 to 8 taking 4 to 8
# minutes each; 16 bound the stage to about three hours at 12 threads.
set eco_route_passes 16

read_corner_views {ss ff}
read_checkpoint route
apply_cell_rules

# The hold cells of the ports named above go first, before the parasitics
# are read and the global router takes the database, so that no timing or
# routing data refer to their nets. Until the router reroutes it, the port
# net keeps the wire that it had to the first hold cell.
proc remove_port_hold_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  set port_net [$bterm getNet]
  set net   $port_net
  set chain {}
  while 1 {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $chain]} {
    error "eco: port $port has no hold cells ahead of its input buffer"
  }
  set names [lmap inst $chain {$inst getName}]
  set nets  [lmap inst $chain {[$inst findITerm Y] getNet}]
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  # The input buffer is a cell that repair must not touch; its connection
  # is moved all the same
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $port_net
    $load setDoNotTouch $kept
  }
  foreach old $nets {
    odb::dbNet_destroy $old
  }
  puts "Hold cells taken off port $port: $names"
}
# Every net's pins as routed, so that the nets that the edits change lose
# their wires before rerouting
set block  [ord::get_db_block]
set before [net_signatures]
foreach port $eco_port_hold_chains {
  remove_port_hold_chain $port
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
# The resizer estimates from placement the parasitics of each net that an
# edit makes or changes, and every other net keeps the route stage's
# extraction: the estimates are made first and the extraction is read over
# them. Without the estimates the repairs saw each new net as bare pins
# (EST-0027): in run 31 the slew repair put the wire buffer wire12779, a
# BUFx2, on a net of 94 um that carried 74 fF once routed, and the setup
# repair read +5.8 ps at SS where sign-off read -437.8 ps through it. In a
# scratch session on run 31's route stage, setup at SS read -124.8 ps on
# the extraction with and without the estimates beneath it, and the same
# slew repair then put a BUFx12f on that net, estimated at 16.4 fF.
estimate_parasitics -placement
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_corner_summary eco_before

puts "Violations left by the route stage: [route_violations $report_dir/route_drc.rpt]"

proc eco_summary {step} {
  puts [format "%s: setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, at SS %.1f ps" $step \
    [scene_slack_ps ss max] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}] \
    [scene_slack_ps ff min] [scene_slack_ps ss min]]
}
eco_summary "Route stage, with din_valid's hold cells out"

# ----------------------------------------------------------------------------
# Edits, in two rounds. In each, every placed cell is locked, so that only
# new and resized cells move; the master of each locked cell is kept, to
# find the resized ones.
# ----------------------------------------------------------------------------
proc lock_placed_cells {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
set masters [lock_placed_cells]
apply_route_adjustments
global_route -start_incremental

# Mean clock arrival at SS of some register clock pins (ps)
proc mean_arrival_ps {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "eco: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Register clock pins below a clock net, through buffers
proc clock_pins_below {net_name} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no clock net $net_name"
  }
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta::find_pin [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc clock_net_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "eco: [$net getName] has no driver"
  }
  return $driver
}

set all_clock_pins [all_registers -clock core_clk -clock_pins]
set clock_cells 0
foreach net_name $eco_port_clock_nets {
  set pins [clock_pins_below $net_name]
  set driver_net [$block findNet $net_name]
  set own  [mean_arrival_ps $pins]
  set mean [mean_arrival_ps $all_clock_pins]
  # Half a cell's delay, taken as 10 ps until the first cell shows it
  set half_step_ps 10.0
  set cells 0
  while {$mean - $own > $half_step_ps} {
    puts [format "%s: %d registers at %.1f ps at SS, all core_clk registers at %.1f ps" \
      $net_name [llength $pins] $own $mean]
    if {$cells == 8} {
      error "eco: $net_name is still early after eight delay cells"
    }
    # The delay cell stands beside the cell that drives the net. The net
    # keeps its loads and its name, and the cell's input takes a net of
    # its own (whose name may take a number appended).
    set driver [clock_net_driver $driver_net]
    insert_buffer -buffer_cell [kit_cell $eco_clock_delay_cell [lindex $vt_list 0]] \
      -net $net_name -buffer_name eco_clock_delay_$clock_cells \
      -net_name eco_clock_delay_${clock_cells}_net \
      -location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    set inst [clock_net_driver $driver_net]
    if {![string match eco_clock_delay_* [$inst getName]]} {
      error "eco: $net_name is driven by [$inst getName] after the delay cell went in"
    }
    [[$inst findITerm A] getNet] setSigType CLOCK
    if {[$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $inst
    }
    incr cells
    incr clock_cells
    set later [mean_arrival_ps $pins]
    set half_step_ps [expr {($later - $own) / 2.0}]
    set own  $later
    set mean [mean_arrival_ps $all_clock_pins]
  }
  puts [format "%s: %d registers at %.1f ps at SS after %d delay cells, all core_clk registers at %.1f ps" \
    $net_name [llength $pins] $own $cells $mean]
}
puts "Clock delay cells ahead of the port registers' subtrees: $clock_cells"
eco_summary "Clock delay cells"

# Clock leaf buffers far from their registers. The tree builder left some
# leaf buffers of the gated subtrees 20 to 61 um from the centre of the
# registers that they drive: in run 31, clkbuf_4_14__f_u_ingress.data_clk
# stood at (134.2, 21.2) um and its 14 ingress registers at about
# (175.0, 1.3) um, and sign-off read their clock slew at 76.9 ps at TT
# against 60 ps (the 14 pins over the limit). Each leaf buffer whose
# registers' centre lies more than eco_leaf_offset_um from it moves to
# that centre, and the legalizer places it with the new cells. Its output
# net is connected again so that the resizer estimates it anew; its input
# net keeps the route stage's extraction. In a scratch session on run 31's
# route stage, 14 leaves moved (23 to 61 um), and the 14 registers' clock
# slew went from 76.4 to 11.3 ps at TT and from 79.4 to 16.1 ps at SS on
# the estimate, their clock arriving 25 ps earlier at SS. The moves come
# after the delay cells: insert_buffer stops with EST-0104 (inconsistent
# parasitics state) once a net has been connected anew, while the repairs
# below estimate such nets.
set eco_leaf_offset_um 20
proc relocate_far_clock_leaves {min_offset_um} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    # Only buffers whose loads are all registers' clock pins
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        set count 0
        break
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} continue
    set box    [$driver getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set offset [expr {(abs($centre_x - ([$box xMin] + [$box xMax]) / 2.0) +
                       abs($centre_y - ([$box yMin] + [$box yMax]) / 2.0)) / [$block getDbUnitsPerMicron]}]
    if {$offset <= $min_offset_um} continue
    lappend moved [format "%s %.1f um from its %d registers" [$driver getName] $offset $count]
    # It joins the region it then stands in at legalization, if any
    if {[$driver getGroup] ne "NULL"} {
      [$driver getGroup] removeInst $driver
    }
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {round($centre_x - $width / 2.0)}] [expr {round($centre_y - $height / 2.0)}]
    set output [$driver findITerm Y]
    $output disconnect
    $output connect $net
  }
  return $moved
}
set moved_leaves [relocate_far_clock_leaves $eco_leaf_offset_um]
puts "Clock leaf buffers moved to their registers: [llength $moved_leaves]"
foreach leaf $moved_leaves {
  puts "  $leaf"
}
eco_summary "Clock leaf buffers moved"

# Slew and capacitance get a margin, and the scan enable's tree is freed
# from its case analysis for this repair, as in the global route stage.
# Run 30's sign-off read 82 pins over the 320 ps slew limit at SS after the
# reroute (worst 399 ps), and at TT and FF 27 and 29, the worst of them the
# sponge's squeeze_data scan enables (347 and 365 ps), a tree that a repair
# under the functional mode's case analysis passes by.
set eco_slew_margin_pct 10
set eco_cap_margin_pct  10
proc repair_round {round} {
  global block scan_enable_port eco_slew_margin_pct eco_cap_margin_pct
  global eco_setup_margin_ps eco_hold_margin_ps
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
  set_case_analysis 0 [get_ports $scan_enable_port]
  eco_summary "Round $round, slew repair"
  repair_timing -setup -setup_margin $eco_setup_margin_ps
  eco_summary "Round $round, setup repair"
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  eco_summary "Round $round, hold repair"
}

# Total distance (dbu) from a point to the other pins of an instance's
# signal nets
proc star_length {inst x y} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set bounds [[$other getInst] getBBox]
      set length [expr {$length + abs(([$bounds xMin] + [$bounds xMax]) / 2 - $x) +
                        abs(([$bounds yMin] + [$bounds yMax]) / 2 - $y)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found px py
      if {$found} {
        set length [expr {$length + abs($px - $x) + abs($py - $y)}]
      }
    }
  }
  return $length
}

# Legalization of the new cells where the repair put them. The level's
# legalize_cells would first join each new buffer to the region of the
# cells around its tree and bring it inside that region: on run 27 that
# moved 53 of the new cells more than 20 um (a wire buffer from the strip
# to the control unit's region 240 um), and it takes a new buffer that
# stands inside a region only where global routing's results are in the
# session, which they are not here. So a new cell that stands inside a
# region joins that region's group, new cells on macros, in the keep-out
# or in another unit's fence move just clear of them (below and
# evict_misplaced_cells in hooks.tcl), and the legalizer places them with
# the resized cells.
proc legalize_round {round masters} {
  global block max_displacement_um
  # A cell that the repair resized keeps its place but not its width, so it
  # is unlocked for the legalizer to place; locked, it overlapped its
  # neighbours (nine overlaps in run 28's first ECO stage, which left 885
  # router violations that no pass could mend).
  set resized 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "Round $round, resized cells unlocked for legalization: $resized"

  set region_boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  set joined 0
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set placed [$inst getName] [$inst getLocation]
    if {[$inst getGroup] ne "NULL"} continue
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Round $round, new cells joined to the region they stand in: $joined"

  # A new cell on a macro moves just clear of one of the macro's edges, the
  # one from which its nets' other pins lie nearest in sum, and joins the
  # region it then stands in, if any. evict_misplaced_cells would take it to
  # the side nearest to the centre of those pins that no other unit's
  # region covers: a hold cell that the repair put on tile r0c0's west edge
  # went 83 um east across the tile, past the challenge unit's region beside
  # it. Run 31 took each to the macro's nearest edge instead, which moved
  # 169 new cells up to 36.9 um and left wire buffers driving the wire that
  # they had split.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set gap  [ord::microns_to_dbu 0.5]
  set off_macros 0
  foreach name [dict keys $placed] {
    set inst [$block findInst $name]
    if {[dict exists $masters $name]} continue
    set bounds [$inst getBBox]
    set width  [expr {[$bounds xMax] - [$bounds xMin]}]
    set height [expr {[$bounds yMax] - [$bounds yMin]}]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set sides {}
      foreach {new_x new_y} [list \
          [expr {$x0 - $width - $gap}] [$bounds yMin] \
          [expr {$x1 + $gap}] [$bounds yMin] \
          [$bounds xMin] [expr {$y0 - $height - $gap}] \
          [$bounds xMin] [expr {$y1 + $gap}]] {
        if {$new_x < [$core xMin] || $new_y < [$core yMin] ||
            $new_x + $width > [$core xMax] || $new_y + $height > [$core yMax]} continue
        set length [star_length $inst [expr {$new_x + $width / 2}] [expr {$new_y + $height / 2}]]
        lappend sides [list $length $new_x $new_y]
      }
      if {![llength $sides]} break
      lassign [lindex [lsort -real -index 0 $sides] 0] length new_x new_y
      $inst setLocation $new_x $new_y
      incr off_macros
      if {[$inst getGroup] eq "NULL"} {
        set centre_x [expr {$new_x + $width / 2}]
        set centre_y [expr {$new_y + $height / 2}]
        foreach region $region_boxes {
          lassign $region rx0 ry0 rx1 ry1 group
          if {$centre_x > $rx0 && $centre_x < $rx1 && $centre_y > $ry0 && $centre_y < $ry1} {
            $group addInst $inst
            break
          }
        }
      }
      break
    }
  }
  puts "Round $round, new cells moved just clear of a macro's edge: $off_macros"
  puts "Round $round, cells moved clear of macros, keep-out and fences: [evict_misplaced_cells]"

  # The locked cells leave their units' groups while the legalizer runs,
  # and join them again after it. With them in, the legalizer tried to place
  # a locked register of the sponge (DPL-0017 on u_sponge.state[1424]_reg,
  # which no repair had touched) and failed, in run 32's first ECO stage,
  # even with every resized cell given its former master back. Unlocking
  # every cell instead let it move 14,344 cells, 5,181 of them more than
  # 10 um, and setup at SS fell from +4.2 to -175.1 ps.
  set places [dict create]
  set members {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED LOCKED}} {
      dict set places [$inst getName] [$inst getLocation]
    }
    if {$status eq "LOCKED" && [$inst getGroup] ne "NULL"} {
      lappend members [list $inst [$inst getGroup]]
      [$inst getGroup] removeInst $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $max_displacement_um} message]
  foreach member $members {
    lassign $member inst group
    $group addInst $inst
  }
  if {$failed} {
    error "eco: round $round's legalization failed ($message)"
  }
  set moves {}
  dict for {name location} $places {
    lassign $location x0 y0
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    lappend moves [list $distance $name]
    # The estimates of a net follow its cells only when a pin of the net is
    # connected anew, not when a cell moves, so each signal net of a cell
    # that the legalization or the moves above took more than 2 um is
    # connected again, which makes the resizer estimate it afresh. Clock
    # nets keep their extraction: placement estimates missed the gated
    # subtrees' arrivals by -53 to +83 ps on run 31.
    if {$distance > 2.0} {
      set kept_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
            [[$iterm getMTerm] getName] eq "CLK"} continue
        set kept_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $kept_net
      }
      $inst setDoNotTouch $kept_inst
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set moved 0
  set far 0
  foreach move $moves {
    if {[lindex $move 0] > 0.0} {
      incr moved
    }
    if {[lindex $move 0] > 10.0} {
      incr far
    }
  }
  puts [format "Round %d, cells legalized: %d new or resized, %d cells moved, %d of them more than 10 um" \
    $round [dict size $placed] $moved $far]
  foreach move [lrange $moves 0 9] {
    puts [format "cell moved %.1f um: %s" {*}$move]
  }
  foreach name [dict keys $masters] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  # An illegal placement stops the stage here, before the hours of routing
  if {[catch {check_placement -verbose} message]} {
    error "eco: the legalized placement fails its check ($message)"
  }
}

# The first round repairs where the route stage left the layout. The second
# repairs what the first round's placement did: the nets of the cells that
# it legalized or moved off macros, now estimated where they stand.
repair_round 1
legalize_round 1 $masters
eco_summary "Round 1, legalized"
set masters [lock_placed_cells]
repair_round 2
legalize_round 2 $masters
eco_summary "Round 2, legalized"
report_corner_summary eco_edits

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
puts "Nets that the edits changed: [unroute_changed_nets $before]"
# The routed wires already fill the grid's capacity in places, so the new
# nets are guided through any overflow and the detailed router settles it.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Every signal wire comes off; each net keeps its guides. The router's
# first three passes take the whole die either way (on run 29, passes 0
# and 1 took 31 and 30 minutes at 12 threads, the route stage's took 33
# and 34), and starting from the routed wires went wrong on this
# database in three of three runs: pass 2 stopped on DRT-1231 at
# u_sequencer.cmd_chal[19]_reg/D, whose net no edit had touched (run 27's
# continued routing, runs 28 and 29), and after the restart run 28's
# router stood at 885 to 893 violations from its fifth pass to its 24th,
# where the route stage, starting from guides alone, had come down to 31
# in eight passes.
puts "Nets whose wires were taken off: [unroute_all_nets]"

set attempts [route_on $report_dir/eco_drc.rpt $eco_route_passes $report_dir/eco_route.log]
puts "Detailed routing ended on attempt $attempts"
check_antennas -report_file $report_dir/eco_antennas.rpt

write_checkpoint eco
