# ----------------------------------------------------------------------------
# place.tcl : global placement and electrical repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_timing_views ss
read_checkpoint pdn
tee -file $report_dir/place_sdc.rpt [list read_sdc $sdc_func]
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
foreach domain $scan_domains {
  lassign $domain clock heads tails
  puts "Scan chains of $clock: [stitch_scan_chains $clock $heads $tails $scan_column_um] flops"
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2 [lindex $vt_list 0]]
# The scan enable is held by case analysis in functional mode, so repair
# would pass it by. It is freed for the electrical repair, which buffers its
# thousands of loads for shift mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose
global_connect

write_checkpoint place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary place
report_cells place
report_physical_checks place
check_setup -verbose > $report_dir/place_constraints.rpt
