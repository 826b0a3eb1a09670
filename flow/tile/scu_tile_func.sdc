# ----------------------------------------------------------------------------
# scu_tile_func.sdc : scu_tile constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low, so scan muxes and clock gate test pins are static
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The timing views are written without the driver, since write_timing_model
# would add its delay to every arc.
if {![info exists ::write_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Feeder and feedthrough legs
# ----------------------------------------------------------------------------
# Each leg runs register to register between two tiles, or between the top
# and a tile, in one cycle. Of the 970 ps left after uncertainty, each side
# keeps 470 ps and the channel 30 ps, so both delays are 500 ps.
set feeder_inputs  [get_ports {feed_rd_* pass_rd_i_* pass_wr_i_*}]
set feeder_outputs [get_ports {feed_wr_* pass_rd_o_* pass_wr_o_*}]
set_input_delay  {*}$launch -max 500 $feeder_inputs
set_input_delay  {*}$launch -min 0   $feeder_inputs
set_output_delay {*}$launch -max 500 $feeder_outputs
set_output_delay {*}$launch -min 0   $feeder_outputs

# ----------------------------------------------------------------------------
# Command chain
# ----------------------------------------------------------------------------
set_input_delay  {*}$launch -max 500 [get_ports cmd_i_*]
set_input_delay  {*}$launch -min 0   [get_ports cmd_i_*]
set_output_delay {*}$launch -max 500 [get_ports cmd_o_*]
set_output_delay {*}$launch -min 0   [get_ports cmd_o_*]

# ----------------------------------------------------------------------------
# Sum chain
# ----------------------------------------------------------------------------
# sum_i passes through the hop's modular adder into the sum register. The
# sending side keeps 220 ps for its flop, output inverter and port buffer,
# the channel 30 ps, and the receiving side 720 ps for the wire across the
# tile and the adder.
set_input_delay  {*}$launch -max 250 [get_ports sum_i_*]
set_input_delay  {*}$launch -min 0   [get_ports sum_i_*]
set_output_delay {*}$launch -max 750 [get_ports sum_o_*]
set_output_delay {*}$launch -min 0   [get_ports sum_o_*]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
set_input_delay  {*}$launch -max 500 [get_ports rst_n]
set_input_delay  {*}$launch -min 0   [get_ports rst_n]
set_input_delay  {*}$launch -max 300 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$launch -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$launch -max 300 [get_ports scan_out*]
set_output_delay {*}$launch -min 0   [get_ports scan_out*]
