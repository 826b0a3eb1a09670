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
set scan_column_um     10.0
set tap_distance_um    25
set macro_halo_um      2.0
set scan_enable_port   scan_en
# Placement buffers the scan enable's 8,309 pins, and after that its case
# analysis hid it from repair: routed, its tree of 120 buffers had nets of
# up to 90 pins over 209 um, and its pins' slew reached 1.10 ns at SS
# against 0.32 ns (run 25). Global routing's repair takes it too.
set repair_scan_enable 1

# Clock, head ports and tail ports of each domain's chains. Each core_clk
# segment runs ahead of its tile's two chains, which end on scan_out.
set scan_domains {
  {core_clk
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
  {fabric_clk {scan_in[8]} {scan_out[8]}}
}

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
# Global placement packs cells up to the density towards their nets. At
# 0.70 the sponge's cells filled 63% to 73% of the west 40 um of its fence
# and left its east 20 um nearly empty, and the control unit beside it was
# as dense (run 24). In scratch placements with the regions as they are
# now, 0.62 met setup after placement (+3.8 ps at SS) with the sponge at
# about 61% of its 10 um bins over 44 of its 54 um, where 0.55 missed by
# 40.4 ps and 0.70 left the sponge at 69%.
set place_density        0.62
set max_displacement_um  {60 60}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set min_clock_layer            M4
set clock_root_buffer          BUFx12
set clock_buffers              {BUFx4 BUFx8}
set clock_cluster_size         16
set clock_cluster_diameter_um  30
set setup_margin_ps            10
set hold_margin_ps             10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers and the share of their tracks that global routing leaves free.
# Over the SRAMs, which block M1 to M4, M6 is the only horizontal layer, and
# about 1,080 nets of the band cross SRAM 0 of column 0 on their way east.
# With the tile's shares the global router had not removed its overflow
# after 35 extra iterations (run 18); with these it did in 20.
set route_adjustments {M2 0.15 M3 0.10 M4 0.05 M5 0.05 M6 0.0 M7 0.05}
# Above the pocket, the control unit's lowest rows and the sponge's west
# rows carry the wires that go down to the strip and east to the band: the
# detailed router left 1,235 of its 1,557 violations in the 10 um bin at
# (40, 40) um, most of them on M2 to M4 in the rows from y 40 to 46 um,
# although the global router found no overflow there (run 26). Leaving
# more of M2 to M4 free in these rows, and of M3 beside the pocket, sends
# the passing wires up to M5 and M7 (M7 carried 1.4% of its tracks). On
# run 26's tree, the global router then put 35% less wire on M3 in the
# control unit's corner and 45% less on M3 in the sponge's west rows, and
# moved it up to M5 and M7, without overflow (top_27.rst). The pocket
# itself has no cells, and keeps its share.
set route_region_adjustments {
  {38 40.7 60 52} M2 0.45
  {38 40.7 60 52} M3 0.6
  {38 40.7 60 52} M4 0.4
  {38 40.7 60 52} M5 0.2
  {46 24   60 40.7} M2 0.3
  {46 24   60 40.7} M3 0.5
  {46 24   60 40.7} M4 0.3
}
