# ----------------------------------------------------------------------------
# eco.tcl : setup and hold repair on the routed block
# ----------------------------------------------------------------------------
# The tile's ECO stage; the top has its own (flow/top/eco.tcl).

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/reroute.tcl

read_corner_views {ss ff}
read_checkpoint route
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# New and changed nets are estimated from placement; the rest keep the
# route stage's extraction, read over the estimates.
estimate_parasitics -placement
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_corner_summary eco_before

set route_passes 64

set route_left [route_violations $report_dir/route_drc.rpt]
puts "Violations left by the route stage: $route_left"

# Where no hold repair runs, the routed database is kept, unless the route
# stage's capped passes left violations: the router then goes on from the
# routed database, which keeps its wires and works where the violations
# are.
proc keep_or_finish_routing {reason} {
  global route_left route_passes report_dir
  if {!$route_left} {
    puts "$reason: the routed database is kept"
  } else {
    puts "$reason: the router goes on for at most $route_passes passes"
    route_on $report_dir/eco_drc.rpt $route_passes $report_dir/eco_route.log
    check_antennas -report_file $report_dir/eco_antennas.rpt
  }
  write_checkpoint eco
  exit
}

# Routed databases with no hold miss at FF and setup at SS within the
# clock tree stage's margin pass through unchanged, since each rerouting
# round moves other wires. Run tile 9 came out of routing with setup +1.1
# ps at SS, where flat timing across the levels reads paths inside a tile
# a few picoseconds worse than the tile alone.
set setup_ps [scene_slack_ps ss max]
set hold_ps  [scene_slack_ps ff min]
set hold_short [expr {[hold_repair_on] && $hold_ps < 0.0}]
if {$setup_ps >= $setup_margin_ps && !$hold_short} {
  keep_or_finish_routing [format "Setup at SS %.1f ps, hold at FF %.1f ps" $setup_ps $hold_ps]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Routing moved the clock arrivals some picoseconds from the estimates that
# the tree's hold repair used. Only new and resized cells may move, and only
# nets whose pins changed lose their wires.
# The margin leaves room for the few picoseconds that flat timing reads hold
# worse than the level alone.
set eco_hold_margin_ps 12

set block  [ord::get_db_block]
set before [net_signatures]
set fixed  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed [list $inst [[$inst getMaster] getName]]
  }
}

apply_route_adjustments
global_route -start_incremental
if {$setup_ps < $setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps
}
if {[hold_repair_on]} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -allow_setup_violations
}
report_corner_summary eco_repair

# A resized cell keeps its place but not its width, so the legalizer places
# it with the new cells
foreach cell $fixed {
  lassign $cell inst master
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
legalize_cells
foreach cell $fixed {
  [lindex $cell 0] setPlacementStatus PLACED
}
check_placement -verbose

set changed [unroute_changed_nets $before]
puts "Nets rerouted: $changed"
# The routed wires already fill the grid's capacity in places, so the
# new nets are guided through any overflow and the detailed router settles it.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Every signal wire comes off, and the router routes the whole block from
# the guides, as the route stage did. In run tile 10 the repair changed 6
# nets of a routed block without violations, and the router, going on from
# the routed wires, stopped on DRT-1231 at the scan enable pins of two
# registers that no edit had touched (u_lane.beat_field[2][11]_reg/SE,
# then u_lane.u_mult_a.residue[24]_reg/SE); each restart began again at
# its first pass, with 234, 198, then 439, 399 and 399 violations after
# the passes, where the route stage had come down to none.
puts "Nets whose wires were taken off: [unroute_all_nets]"
route_on $report_dir/eco_drc.rpt $route_passes $report_dir/eco_route.log
check_antennas -report_file $report_dir/eco_antennas.rpt

write_checkpoint eco
