# ----------------------------------------------------------------------------
# scu_tile_shift.sdc : scu_tile constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# Every port
# ----------------------------------------------------------------------------
# The tester and the neighbouring tiles are given 30% of the shift period
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$launch -max 3000 $inputs
set_input_delay  {*}$launch -min 0    $inputs
set_output_delay {*}$launch -max 3000 [all_outputs]
set_output_delay {*}$launch -min 0    [all_outputs]
