# ----------------------------------------------------------------------------
# scu_func.sdc : functional mode constraints of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   1000
set fabric_period 2000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in functional mode, so the clock gates follow their
# enables and every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The timing views are written without the driver, since write_timing_model
# would add its delay to every arc.
if {![info exists ::write_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# core_clk: table stream
# ----------------------------------------------------------------------------
set din_inputs  [get_ports {din_valid din_data[*]}]
set din_outputs [get_ports din_ready]

set_input_delay  {*}$core_outside -max 500 $din_inputs
set_input_delay  {*}$core_outside -min 0   $din_inputs
set_output_delay {*}$core_outside -max 500 $din_outputs
set_output_delay {*}$core_outside -min 0   $din_outputs

# ----------------------------------------------------------------------------
# core_clk: result stream
# ----------------------------------------------------------------------------
set dout_inputs  [get_ports dout_ready]
set dout_outputs [get_ports {dout_valid dout_data[*] dout_last}]

set_input_delay  {*}$core_outside -max 450 $dout_inputs
set_input_delay  {*}$core_outside -min 0   $dout_inputs
set_output_delay {*}$core_outside -max 450 $dout_outputs
set_output_delay {*}$core_outside -min 0   $dout_outputs

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 7
# ----------------------------------------------------------------------------
set core_scan_budget [expr {0.3 * $core_period}]
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0                 $core_scan_outputs

# ----------------------------------------------------------------------------
# fabric_clk: AHB-Lite slave and interrupt
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set_input_delay  {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0   $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0   $ahb_outputs

# ----------------------------------------------------------------------------
# fabric_clk: scan chain 8
# ----------------------------------------------------------------------------
set fabric_scan_budget [expr {0.3 * $fabric_period}]

set_input_delay  {*}$fabric_outside -max $fabric_scan_budget [get_ports scan_in[8]]
set_input_delay  {*}$fabric_outside -min 0                   [get_ports scan_in[8]]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports scan_out[8]]
set_output_delay {*}$fabric_outside -min 0                   [get_ports scan_out[8]]

# scan_en reaches flops of both domains, so it also has a fabric_clk budget.
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_outside -min 0                   -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each raw reset feeds its two-flop synchronizers in both domains and gates
# the handshake outputs of its domain. core_rst_n also reaches the slave's
# data_refuse and hrdata registers, which take a START or a STATUS read with
# either value of it. A reset has no clock of its own, so its paths are
# bounded instead of budgeted, and hold is not checked because no register
# that it reaches depends on when it arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# A host samples the stream handshakes with their port budgets. The tighter
# bound lets a core reset that falls 650 ps before a core_clk edge reach it.
set_max_delay 650 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {din_ready dout_valid}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer or on quasi-static data qualified by one, so each path is
# bounded to one core_clk period and hold is not checked between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
