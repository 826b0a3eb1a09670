# ----------------------------------------------------------------------------
# eco.tcl : hold repair on the routed block, on extracted parasitics
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl

read_corner_views {ss ff}
read_checkpoint route
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_corner_summary eco_before

if {![hold_repair_on]} {
  puts "Hold repair is off for this level: the routed database is kept"
  write_checkpoint eco
  exit
}

# A level's make file may leave out the repair on the routed database
# (ECO_HOLD_REPAIR=0), where it would spoil more than it mends; the hold
# misses then stand in the report above.
if {[info exists ::env(ECO_HOLD_REPAIR)] && !$::env(ECO_HOLD_REPAIR)} {
  puts [format "Hold repair on the routed database is left out (worst hold at FF %.1f ps): the routed database is kept" \
    [scene_slack_ps ff min]]
  write_checkpoint eco
  exit
}

# Routed databases with no hold miss at the fast corner pass through
# unchanged, since each rerouting round moves other wires.
if {[scene_slack_ps ff min] >= 0.0} {
  puts [format "No hold miss at FF (worst %.1f ps): the routed database is kept" [scene_slack_ps ff min]]
  write_checkpoint eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Routing moved the clock arrivals some picoseconds from the estimates that
# the tree's hold repair used. Only new buffers may move, and only nets whose
# pins changed lose their wires.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# The margin leaves room for the few picoseconds that flat timing reads hold
# worse than the level alone.
set eco_hold_margin_ps 12

set block  [ord::get_db_block]
set before [net_pins]
set fixed  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

apply_route_adjustments
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps -allow_setup_violations
legalize_cells
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Nets rerouted: $changed"
# The routed wires already fill the grid's capacity in places, so the
# new nets are guided through any overflow and the detailed router settles it.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# The passes may be capped as in route.tcl (ROUTE_PASSES)
set route_passes 64
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes $::env(ROUTE_PASSES)
}
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $route_passes \
  -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

write_checkpoint eco
