# ----------------------------------------------------------------------------
# views.tcl : abstract LEF and timing views of a placed block
# ----------------------------------------------------------------------------

source flow/common/load.tcl

# Each timing view is written in a session with only its own corner loaded,
# since a second corner would lend the fast view the slow clock to output.
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
  read_checkpoint place
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
  read_timing_views $view
  read_checkpoint place
  set ::write_views 1
  read_sdc $sdc_func
  apply_cell_rules
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
}
