# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 at the slow corner
# ----------------------------------------------------------------------------

yosys -import

source flow/common/kit.tcl
source $::env(LEVEL_DIR)/design.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set threads     $::env(THREADS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
set liberty_files [concat [kit_liberty_files ss $vt_list] $macro_liberty(ss)]
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang -j $threads --top $design --keep-hierarchy --ignore-assertions \
  {*}$::env(RTL_FILES)

# slang leaves init values on registers, which no ASAP7 flop can hold
setattr -unset init
hierarchy -check -top $design
chformal -remove
delete t:\$print t:\$scopeinfo
opt_clean -purge

# ----------------------------------------------------------------------------
# Coarse synthesis and per-module statistic
# ----------------------------------------------------------------------------
synth -top $design -run :fine
design -save coarse

techmap
opt -fast
tee -q -o $report_dir/synth_modules.rpt stat -top $design -hierarchy
design -load coarse

# ----------------------------------------------------------------------------
# Flat mapping
# ----------------------------------------------------------------------------
# Modules named in keep_hierarchy are mapped on their own and flattened last,
# so their cells keep the instance path as a name prefix.
if {![info exists keep_hierarchy]} {
  set keep_hierarchy {}
}
foreach module $keep_hierarchy {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
flatten
opt -full

# No adder map: the full-adder cells cost more delay than ABC's own gates.
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

select -assert-none t:\$dlatch t:\$_DLATCH*

yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty [kit_seq_liberty ss [lindex $vt_list 0]] {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [kit_cell BUFx2 [lindex $vt_list 0]]"
puts $constraint "set_load 3.898"
close $constraint

# Logic is mapped to the first flavour alone. Given both, ABC takes the slower
# RVT gates wherever they tie on area, and the lane misses by 80 ps.
set other_flavours {}
foreach vt [lrange $vt_list 1 end] {
  lappend other_flavours -dont_use *_ASAP7_75t_$vt_suffix($vt)
}
# Kept modules named in area_map are mapped by ABC's default script with a
# delay target. In a synthesis of the sponge alone the speed script doubled
# it (23,400 cells against 11,400).
if {![info exists area_map]} {
  set area_map {}
}
set area_modules {}
set speed_modules {*}
foreach module $area_map {
  lappend area_modules $module $module\$*
  lappend speed_modules $module %d $module\$* %d
}

if {[llength $area_modules]} {
  abc -D 700 {*}$liberty_args {*}$dont_use_args {*}$other_flavours -constr $constraint_file \
    {*}$area_modules
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    {*}$other_flavours -constr $constraint_file {*}$speed_modules
} else {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    {*}$other_flavours -constr $constraint_file
}

# ABC's cells have private names, which flatten would not prefix with the
# instance path. Public names keep every cell of a kept unit in its fence.
yosys rename -enumerate
foreach module $keep_hierarchy {
  setattr -mod -unset keep_hierarchy $module $module\$*
}
flatten
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell [kit_cell TIEHIx1 [lindex $vt_list 0]] H \
  -locell [kit_cell TIELOx1 [lindex $vt_list 0]] L

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -q -o $report_dir/synth_check.rpt check -assert -mapped
tee -q -o $report_dir/synth_cells.rpt stat {*}$liberty_args

set flops [tee -q -s result.string select -count t:DFF* t:SDF*]
set gates [tee -q -s result.string select -count t:ICG*]
set summary [open $report_dir/synth_summary.rpt w]
puts $summary "flops       [lindex $flops 0]"
puts $summary "clock gates [lindex $gates 0]"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
