# ----------------------------------------------------------------------------
# settings.tcl : scu floorplan, grid and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The keep-out is reserved for the chip's process monitor and thermal sensor
set keepouts           {{0 0 40 40}}
set macro_orientations {R0 MY}
set scan_chains        9
set tap_distance_um    25
set macro_halo_um      2.0
set scan_enable_port   scan_en

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical    M5
set pin_layer_horizontal  M4

# Edge of every port, by name pattern
set pin_edges {
  south {core_clk core_rst_n din_* dout_* scan_*}
  west  {fabric_clk fabric_rst_n h* irq}
}

# ----------------------------------------------------------------------------
# Power grid straps: width, spacing, pitch, offset (um)
# ----------------------------------------------------------------------------
set strap_m5 {0.120 0.072 5.4  0.300}
set strap_m6 {0.288 0.096 5.4  0.513}
set strap_m7 {0.544 0.544 10.8 2.000}
set strap_m8 {1.600 1.600 21.6 4.000}
set strap_m9 {1.600 1.600 21.6 4.000}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M7
set place_density        0.70
set max_displacement_um  {60 60}
