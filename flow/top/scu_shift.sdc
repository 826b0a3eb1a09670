# ----------------------------------------------------------------------------
# scu_shift.sdc : scan shift mode constraints of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk   -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high while the chains shift, which also holds every
# clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set port_budget [expr {0.3 * $shift_period}]

# ----------------------------------------------------------------------------
# core_clk: streams and scan chains 0 to 7
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {din_valid din_data[*] dout_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {din_ready dout_valid dout_data[*] dout_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ----------------------------------------------------------------------------
# fabric_clk: AHB-Lite slave, interrupt and scan chain 8
# ----------------------------------------------------------------------------
set fabric_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[8]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[8]}]

set_input_delay  {*}$fabric_outside -max $port_budget $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0            $fabric_inputs
set_output_delay {*}$fabric_outside -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0            $fabric_outputs

# scan_en reaches flops of both domains, so it also has a fabric_clk budget.
set_input_delay  {*}$fabric_outside -max $port_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_outside -min 0            -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each raw reset feeds its two-flop synchronizers in both domains and gates
# the handshake outputs of its domain. core_rst_n also reaches the slave's
# data_refuse and hrdata registers. A reset has no clock of its own, so its
# paths are bounded instead of budgeted, and hold is not checked because no
# register that it reaches depends on when it arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
# A reset also reaches the handshake outputs of its domain through one gate.
# While the chains shift, only scan_out carries data and the functional
# outputs are not sampled (integration notes, section 5), and no scan
# output depends on a reset. These port-to-port paths therefore carry no
# bound in this mode; functional mode bounds them (650 and 1,000 ps). A
# bound here would count the outputs' shift budget of 3,000 ps against the
# 1,000 ps that the specification allows a set_max_delay, which no path
# can meet (run 35's first sign-off: -2.13 ns).
set_false_path -from [get_ports fabric_rst_n] -to [get_ports {hreadyout hresp irq}]
set_false_path -from [get_ports core_rst_n] -to [get_ports {din_ready dout_valid}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The clocks stay asynchronous while shifting. Chains never mix clocks, so the
# only paths between them are the functional crossings, bounded as in
# functional mode with hold not checked between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
