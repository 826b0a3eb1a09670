# ----------------------------------------------------------------------------
# settings.tcl : scu_tile floorplan, grid and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Synthesis gives 3,422.9 um2 in 26,375 cells, 1,962 of them flops. The scan
# swap adds 0.0729 um2 a flop (SDFHx1 over DFFHQNx1), 143.0 um2 in all, and
# the 3,565.9 um2 fill 58% of a 6,148 um2 core, 78.41 um square. The core
# is rounded up to 291 rows (78.57 um, 57.8%) and the die adds 1.08 um a
# side for the pins and endcaps.
set die_side_um                 80.73
set core_margin_um              1.08
set utilization_pct             58
set utilization_tolerance_pct   2
set keepouts                    {}
set macro_orientations          {}
set macro_halo_um               0
set tap_distance_um             25

# Repair buffers and taps may raise the placed utilization to this ceiling,
# which leaves the clock tree and hold buffers room to route on M2 to M6.
set placed_utilization_max_pct  70

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port            scan_en
set scan_chains                 2
set scan_column_um              10.0

# Clock, head ports and tail ports of each domain's chains
set scan_domains {
  {core_clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical          M5
set pin_layer_horizontal        M4

# Edge of every port, by name pattern
set pin_edges {
  south {core_clk rst_n scan_* feed_rd_* feed_wr_* pass_rd_i_* pass_wr_o_*}
  north {pass_rd_o_* pass_wr_i_*}
  east  {sum_i_* cmd_o_*}
  west  {sum_o_* cmd_i_*}
}

# Ports that face each other across the tile, bit for bit: a north pin sits
# at the x of its south partner, a west pin at the y of its east partner.
set pin_pairs {
  feed_rd_ pass_rd_o_
  feed_wr_ pass_wr_i_
  sum_i_   sum_o_
  cmd_o_   cmd_i_
}

# ----------------------------------------------------------------------------
# Power grid straps: width, spacing, pitch, offset (um)
# ----------------------------------------------------------------------------
set strap_m5                    {0.12  0.072 5.4 0.3}
set strap_m6                    {0.288 0.096 5.4 0.513}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_routing_layer           M2
set max_routing_layer           M6
set place_density               0.68

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set min_clock_layer             M4
set clock_root_buffer           BUFx12
set clock_buffers               {BUFx4 BUFx8}
set clock_cluster_size          16
set clock_cluster_diameter_um   30
set setup_margin_ps             10
set hold_margin_ps              15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers and the share of their tracks that global routing leaves free
set route_adjustments {M2 0.25 M3 0.20 M4 0.15 M5 0.10 M6 0.10}
