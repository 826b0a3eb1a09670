# ----------------------------------------------------------------------------
# estimate_spef.tcl : netlist and placement-estimated SPEF of a database
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set level_dir $::env(LEVEL_DIR)
set out_dir   $::env(OUT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

# The top's design settings name the tile views, which stand in for the
# tiles here only to give the top's nets their pin loads.
source $level_dir/design.tcl
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty_files ss {LVT RVT SLVT}] $macro_liberty(ss)] {
  read_liberty $lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and other cells without signal pins are left out, as in the
# sign-off's own netlist.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one RC set, so every corner gets the same file.
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/TT.spef
