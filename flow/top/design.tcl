# ----------------------------------------------------------------------------
# design.tcl : scu design, libraries and constraints
# ----------------------------------------------------------------------------

set design           scu
set vt_list          {LVT RVT}
set clock_period_ps  1000
set sdc_func         flow/top/scu_func.sdc
set sdc_shift        flow/top/scu_shift.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tiles come from the tile level's placed views. The SRAM has one typical
# view, which stands for every corner.
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
} else {
  set tile_views build/scu_tile/views
}
set sram_liberty $kit_lib_dir/fakeram_256x128.lib

array set macro_liberty [list \
  ss [list $sram_liberty $tile_views/scu_tile_ss.lib] \
  ff [list $sram_liberty $tile_views/scu_tile_ff.lib] \
  tt [list $sram_liberty $tile_views/scu_tile_tt.lib]]
set macro_lefs [list $kit_dir/lef/fakeram_256x128.lef $tile_views/scu_tile.lef]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# These units keep their instance path as a prefix of every cell name, since
# the floorplan fences and guides them by instance.
set keep_hierarchy {scu_sponge scu_ahb scu_cdc scu_sequencer scu_join scu_challenge}

# The join and the challenge are kept too, so ABC maps their carry chains for
# delay on their own. Flattened, the join's adders became ripple chains and
# missed by 181 ps placed. The sponge is mapped for area with a delay target,
# see synth.tcl.
set area_map {scu_sponge}
