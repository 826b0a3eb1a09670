# ----------------------------------------------------------------------------
# global_route.tcl : global routing with repair on its parasitics
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl

read_corner_views {ss ff}
read_checkpoint cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
apply_route_adjustments
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
# The scan enable is held by case analysis in functional mode, so repair
# passes it by. A level that sets repair_scan_enable frees it for the
# electrical repair here too, as at placement, so that its tree is repaired
# on routed wire lengths.
if {[info exists repair_scan_enable] && $repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin_ps
if {[hold_repair_on]} {
  # The hold repair legalizes its buffers itself, within about 27 um of
  # where it puts them, and stops (DPL-0036) on any cell that it cannot
  # place so. A level whose repair buffers can stand on macros or in other
  # units' fences legalizes them first, by its own steps.
  if {[llength [info procs before_hold_repair]]} {
    before_hold_repair
  }
  # As after the tree, a hold repair that stops leaves its misses in the
  # reports, and the stage goes on with what was repaired.
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations} message]} {
    puts "Hold repair stopped: $message"
  }
}
global_route -start_incremental
legalize_cells
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_summary global_route
write_checkpoint global_route
