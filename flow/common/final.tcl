# ----------------------------------------------------------------------------
# final.tcl : fill, netlist, parasitics and timing of the routed block
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl

read_corner_views {ss ff}
read_checkpoint eco
apply_cell_rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Rows of each threshold flavour take fill cells of their own flavour
set fill_cells {}
foreach flavour $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [kit_cell $cell $flavour]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The report reads the parasitics back from the file, which annotates every
# corner of the session as a fresh session would.
read_spef $build_dir/final.spef

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_corner_summary final
report_clock_tree_summary final
report_cells final
report_design_area > $report_dir/final_area.rpt
