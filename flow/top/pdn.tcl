# ----------------------------------------------------------------------------
# pdn.tcl : scu power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 feed the band and channel cells through M5 and M6
# straps. M7 crosses the tiles and meets their M6 straps, and M8 and M9 form
# the mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# pdngen sets V6 cuts 34 nm apart where the deck asks for 45, and its V8
# arrays break the wide-wire rules, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile keeps its supply on M6 straps, which the core grid's M7 meets.
define_pdn_grid -name tiles -macro -cells scu_tile -voltage_domains CORE \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins cross it on M4, under the core grid's M5 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid srams -layers {M4 M5}
