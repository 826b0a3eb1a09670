# ----------------------------------------------------------------------------
# views.tcl : abstract LEF and timing views of a block
# ----------------------------------------------------------------------------

source flow/common/load.tcl

# Each timing view is written in a session with only its own corner loaded,
# since a second corner would lend the fast view the slow clock to output.
set view      $::env(VIEW)
set stage     $::env(VIEW_STAGE)
set view_dir  $build_dir/$::env(VIEW_FOLDER)
file mkdir $view_dir

if {$view eq "lef"} {
  read_checkpoint $stage
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

read_timing_views $view
read_checkpoint $stage
apply_cell_rules

# The routed block is timed on its extracted wires, the placed one on
# estimates. The constraints leave out the port driver, whose delay
# write_timing_model would add to every arc.
set ::write_views 1
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc_func
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
