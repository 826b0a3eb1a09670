# ----------------------------------------------------------------------------
# design.tcl : scu_tile design, libraries and constraints
# ----------------------------------------------------------------------------

set design           scu_tile
set vt_list          {LVT RVT}
set sdc_func         flow/tile/scu_tile_func.sdc
set sdc_shift        flow/tile/scu_tile_shift.sdc

# No macros in the tile
array set macro_liberty {ss {} ff {}}
set macro_lefs {}
