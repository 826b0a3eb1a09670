# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views, corners and cell rules
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives the flops, taps, ties and clock buffers.
array set vt_suffix {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
array set corner_tag {ss SS ff FF tt TT}

proc kit_liberty_files {corner vt_list} {
  global kit_lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_list {
    lappend files \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc kit_seq_liberty {corner vt} {
  global kit_lib_dir corner_tag
  return $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_$corner_tag($corner)_nldm_220123.lib
}

proc kit_tech_lef {} {
  global kit_dir
  return $kit_dir/lef/asap7_tech_1x_201209.lef
}

proc kit_cell_lefs {vt_list} {
  global kit_dir vt_suffix
  set files {}
  foreach vt $vt_list {
    lappend files $kit_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
  }
  return $files
}

proc kit_cell {name vt} {
  global vt_suffix
  return ${name}_ASAP7_75t_$vt_suffix($vt)
}

# ----------------------------------------------------------------------------
# Cell rules
# ----------------------------------------------------------------------------
# The platform's list bars the weak xp cells and leaves scan flops and clock
# gates to the flow. DFFHQx4 is barred because it has no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set kit_site    asap7sc7p5t
set kit_row_um  0.27

