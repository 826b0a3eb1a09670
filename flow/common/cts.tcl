# ----------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl

# The level's own clock tree steps, where it has any
if {[file exists $::env(LEVEL_DIR)/clock_tree.tcl]} {
  source $::env(LEVEL_DIR)/clock_tree.tcl
}

read_corner_views {ss ff}
read_checkpoint place
read_sdc $sdc_func
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Clock wires are estimated on M5, as the tree is routed there, rather than
# with the platform's average clock resistance (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_flavour [lindex $vt_list 0]
before_clock_tree
clock_tree_synthesis \
  -root_buf [kit_cell $clock_root_buffer $clock_flavour] \
  -buf_list [lmap cell $clock_buffers {kit_cell $cell $clock_flavour}] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um
repair_clock_nets
after_clock_tree
legalize_cells

# Port budgets count from the registers' mean clock arrival, which the
# constraints take again now that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Hold is repaired with a margin, because flat timing across the levels read
# hold inside a block a few picoseconds worse than the block alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
# Where the tree leaves more hold misses than the repair's buffer limit,
# the stage goes on with what was repaired, and the misses stay in the
# reports for the next change.
if {[hold_repair_on]} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations} message]} {
    puts "Hold repair stopped: $message"
  }
}
legalize_cells
check_placement -verbose
global_connect

write_checkpoint cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_summary cts
report_clock_tree_summary cts
report_cells cts
