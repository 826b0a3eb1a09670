# ----------------------------------------------------------------------------
# pdn.tcl : power grid checkpoint
# ----------------------------------------------------------------------------

source flow/common/load.tcl

read_checkpoint floorplan
source flow/common/supplies.tcl
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

write_checkpoint pdn
