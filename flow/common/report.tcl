# ----------------------------------------------------------------------------
# report.tcl : stage reports
# ----------------------------------------------------------------------------

proc report_timing_summary {stage} {
  global report_dir
  set file $report_dir/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
}

proc report_cells {stage} {
  global report_dir vt_list vt_suffix
  set block [ord::get_db_block]
  set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron])**2}]
  set cell_area 0.0
  set total 0
  array set count_by_vt {}
  array set count_by_master {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set flavour macro
    } elseif {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      set flavour other
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    set cell_area [expr {$cell_area + $area}]
    incr total
    incr count_by_vt($flavour)
    incr count_by_master($name)
  }

  set file [open $report_dir/${stage}_cells.rpt w]
  puts $file [format "%-28s %10d" instances $total]
  puts $file [format "%-28s %10.1f" "cell area (um2)" $cell_area]
  puts $file [format "%-28s %10.1f" "core area (um2)" $core_area]
  puts $file [format "%-28s %10.1f" "utilization (%)" [expr {100.0 * $cell_area / $core_area}]]
  puts $file ""
  foreach flavour [lsort [array names count_by_vt]] {
    puts $file [format "%-28s %10d %6.1f%%" "flavour $flavour" $count_by_vt($flavour) \
      [expr {100.0 * $count_by_vt($flavour) / $total}]]
  }
  puts $file ""
  foreach name [lsort [array names count_by_master]] {
    puts $file [format "%-28s %10d" $name $count_by_master($name)]
  }
  close $file
}

# Every instance's supply pins on a net of their kind, and no block out of place
proc report_physical_checks {stage} {
  global report_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set file [open $report_dir/${stage}_physical.rpt w]

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts $file "fault: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr floating
      }
    }
  }
  puts $file "unconnected supply pins $floating"

  set illegal 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced] || ![$core contains [$box getBox]]} {
      puts $file "fault: macro [$inst getName] outside the core or not placed"
      incr illegal
    }
  }
  puts $file "macros $macros"
  puts $file "illegal macros $illegal"
  close $file
}

# Setup at the slow corner and hold at the fast one, with the worst paths
proc scene_slack_ps {scene side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

proc report_corner_summary {stage} {
  global report_dir
  set file $report_dir/${stage}_corners.rpt
  set out [open $file w]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
  puts $out [format "setup ss wns %.1f tns %.1f" [scene_slack_ps ss max] $tns]
  puts $out [format "hold  ff wns %.1f" [scene_slack_ps ff min]]
  puts $out [format "hold  ss wns %.1f" [scene_slack_ps ss min]]
  close $out
  report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
}

proc report_clock_tree_summary {stage} {
  global report_dir
  set file $report_dir/${stage}_clock.rpt
  report_clock_skew -setup -scenes ss -digits 1 > $file
  report_clock_skew -hold -scenes ff -digits 1 >> $file
  report_clock_min_period >> $file
}
