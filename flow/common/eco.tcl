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

# The passes may be capped as in route.tcl (ROUTE_PASSES)
set route_passes 64
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes $::env(ROUTE_PASSES)
}

# Violations that the route stage's last pass left, from its report; a
# missing report stops the stage
proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: the route stage's report $report is missing"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
set route_left [route_violations $report_dir/route_drc.rpt]
puts "Violations left by the route stage: $route_left"

# Where no hold repair runs, the routed database is kept, unless the route
# stage's capped passes left violations: the router then goes on from the
# routed database, which keeps its wires and works where the violations
# are. A level's make file may leave that out (ECO_ROUTE=0); the
# violations then stand in the route stage's report.
proc keep_or_finish_routing {reason} {
  global route_left route_passes report_dir
  if {!$route_left} {
    puts "$reason: the routed database is kept"
  } elseif {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
    puts "$reason: the routed database is kept with the route stage's $route_left violations"
  } else {
    puts "$reason: the router goes on for at most $route_passes passes"
    detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter $route_passes \
      -verbose 1
    check_antennas -report_file $report_dir/eco_antennas.rpt
  }
  write_checkpoint eco
  exit
}

if {![hold_repair_on]} {
  keep_or_finish_routing "Hold repair is off for this level"
}

# A level's make file may leave out the repair on the routed database
# (ECO_HOLD_REPAIR=0), where it would spoil more than it mends; the hold
# misses then stand in the report above.
if {[info exists ::env(ECO_HOLD_REPAIR)] && !$::env(ECO_HOLD_REPAIR)} {
  keep_or_finish_routing [format "Hold repair on the routed database is left out (worst hold at FF %.1f ps)" \
    [scene_slack_ps ff min]]
}

# Routed databases with no hold miss at the fast corner pass through
# unchanged, since each rerouting round moves other wires.
if {[scene_slack_ps ff min] >= 0.0} {
  keep_or_finish_routing [format "No hold miss at FF (worst %.1f ps)" [scene_slack_ps ff min]]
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

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $route_passes \
  -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

write_checkpoint eco
