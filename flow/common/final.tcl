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

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Verilog keeps one name space for a module's cells and nets, so a net that
# carries the name of a cell (the top's clock tree steps name the output net
# of each buffer they add after the buffer) gets a suffix of its own. With
# shared names the parasitics file also loses the net's coupling.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new  ${name}_net
  set tries 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new ${name}_net[incr tries]
  }
  if {![$net rename $new]} {
    error "net $name could not be renamed to $new"
  }
  incr renamed
}
puts "Nets renamed apart from cells of the same name: $renamed"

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
