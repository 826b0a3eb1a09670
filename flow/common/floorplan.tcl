# ----------------------------------------------------------------------------
# floorplan.tcl : netlist to floorplan checkpoint
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/common/report.tcl

read_physical_views
read_timing_views ss
read_verilog $build_dir/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $scan_enable_port]
puts "Scan flops: $swapped DFFHQN replaced by SDFH"

# ----------------------------------------------------------------------------
# Outline, rows, tracks and pins
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master [kit_cell TAPCELL [lindex $vt_list 0]]
tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source flow/common/supplies.tcl
global_connect

write_checkpoint floorplan
report_cells floorplan
