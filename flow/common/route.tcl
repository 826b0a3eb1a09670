# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl

read_checkpoint global_route

# A level may cap the router's passes (ROUTE_PASSES, from its make file), so
# that a run that no longer converges ends in bounded time and leaves its
# remaining violations to the report. Each pass writes its own report
# (route_drc.rpt-N), so that the places that keep violations can be read
# while the run goes on.
set route_passes 64
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes $::env(ROUTE_PASSES)
}
puts "Detailed routing: passes 0 to $route_passes at most"
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $route_passes \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair. It stays in the flow, so that a change of rules is not missed.
if {[repair_antennas]} {
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter $route_passes \
    -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

write_checkpoint route
