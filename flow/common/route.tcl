# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl

read_checkpoint global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair. It stays in the flow, so that a change of rules is not missed.
if {[repair_antennas]} {
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

write_checkpoint route
