# ----------------------------------------------------------------------------
# design.tcl : scu_tile design, libraries and constraints
# ----------------------------------------------------------------------------

set design           scu_tile
set vt_list          {LVT RVT}
set sdc_func         flow/tile/scu_tile_func.sdc
set sdc_shift        flow/tile/scu_tile_shift.sdc

# No macros in the tile
array set macro_liberty {ss {} ff {} tt {}}
set macro_lefs {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The hop adders are mapped on their own. Flattened into the tile, ABC saw
# their carries as short paths, mapped them as ripple chains and the hop from
# sum_i missed by 156 ps.
set keep_hierarchy {scu_hop_adder}
