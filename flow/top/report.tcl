# ----------------------------------------------------------------------------
# report.tcl : scu placement reports by region and unit
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/pins.tcl

read_timing_views ss
read_checkpoint place
read_sdc $sdc_func
apply_cell_rules
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ----------------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------------
# Cell area over the free area of a box, in which macros and the keep-out
# are not free. Taps count as cells.
proc box_utilization {name box} {
  global block dbu_area
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set cell_area  0.0
  set taken_area 0.0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set width  [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
    set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
    if {$width <= 0 || $height <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set taken_area [expr {$taken_area + double($width) * $height}]
    } else {
      set cell_area [expr {$cell_area + double($width) * $height}]
    }
  }
  set width  [expr {min($x1, [dbu 40]) - $x0}]
  set height [expr {min($y1, [dbu 40]) - $y0}]
  if {$width > 0 && $height > 0} {
    set taken_area [expr {$taken_area + double($width) * $height}]
  }
  set free_area [expr {double($x1 - $x0) * ($y1 - $y0) - $taken_area}]
  return [format "%-8s %9.1f %9.1f %6.1f" $name [expr {$cell_area / $dbu_area}] \
    [expr {$free_area / $dbu_area}] [expr {100.0 * $cell_area / $free_area}]]
}

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set band_top   $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_tile"} {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
  }
}

set file [open $report_dir/place_regions.rpt w]
puts $file [format "%-8s %9s %9s %6s" region "cell um2" "free um2" "util%"]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $file [box_utilization [$region getName] [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]]
}
puts $file [box_utilization band [list 0 0 $die_width $band_top]]
puts $file [box_utilization die  [list 0 0 $die_width $die_height]]
close $file

# ----------------------------------------------------------------------------
# Worst slack by unit
# ----------------------------------------------------------------------------
# Setup slack at the worst endpoint of each unit, by the instance path of the
# endpoint register, to point at the RTL that sets the long paths.
set worst {}
foreach pin [sta::all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set name  [get_full_name $pin]
  set parts [split $name .]
  set unit  [lindex $parts 0]
  if {[llength $parts] == 1} {
    set unit top
  } elseif {[string match g_* $unit]} {
    set unit [join [lrange $parts 0 1] .]
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}

set file [open $report_dir/place_units.rpt w]
puts $file [format "%-32s %9s  %s" unit "wns ps" "worst endpoint"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts $file [format "%-32s %9.1f  %s" $unit $slack $name]
}
close $file

# ----------------------------------------------------------------------------
# Keccak round
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -to [get_cells u_sponge.*] -fields {slew cap fanout} -digits 1 > $report_dir/place_sponge.rpt
