# ----------------------------------------------------------------------------
# drc_map.tcl : where a detailed-routing violation report's markers lie
# ----------------------------------------------------------------------------
# Reads a database of scu (DB) and a violation report of the detailed router
# (REPORT), and prints the markers by type and layer, by the floorplan part
# that holds their centre (a region, a macro, or the open core), by the RTL
# instance of the cells and nets that they name, and the densest 10 um bins.
# A report without a single marker, or with a line that names a marker but
# does not parse, stops the script with an error.

set db_file $::env(DB)
set report  $::env(REPORT)
set top_bins [expr {[info exists ::env(BINS)] ? $::env(BINS) : 15}]

read_db $db_file
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::unit}]
}

# Floorplan parts, regions first, so that a region over a macro's halo wins
set parts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend parts [list "region [$region getName]" \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend parts [list "macro [$master getName] [$inst getName]" \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc part_of {x y} {
  foreach part $::parts {
    lassign $part name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return "open core"
}

# RTL instance of a cell or net name: its first hierarchy level. Names
# without a level are the top's own nets and cells; the clock tree's nets
# count apart.
proc module_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match clknet_* $name]} {
    return "(clock tree)"
  }
  set dot [string first . $name]
  if {$dot > 0} {
    return [string range $name 0 [expr {$dot - 1}]]
  }
  return "(top level)"
}

set in [open $report r]
set type ""
set count 0
array set by_type {}
array set by_part {}
array set by_module {}
array set by_bin {}
set sources {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
    set sources {}
    continue
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> list]} {
    set sources $list
    continue
  }
  if {[string match "*bbox*" $line]} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
      error "unparsed marker line: $line"
    }
    if {$type eq ""} {
      error "a marker without a violation type: $line"
    }
    incr count
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    incr by_type([list $type $layer])
    incr by_part([part_of $x $y])
    set bin [list [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
    incr by_bin($bin)
    set seen {}
    foreach source $sources {
      if {[regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
        if {$kind eq "bterm"} {
          set module "(port)"
        } elseif {$kind eq "net" && $name in {VDD VSS}} {
          set module "(supply)"
        } else {
          set module [module_of $name]
        }
        if {$module ni $seen} {
          lappend seen $module
          incr by_module($module)
        }
      }
    }
    set type ""
  }
}
close $in
if {$count == 0} {
  error "no marker in $report"
}

proc print_counts {title name} {
  upvar #0 $name counts
  puts "\n$title"
  set rows {}
  foreach key [array names counts] {
    lappend rows [list $key $counts($key)]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "  %6d  %s" [lindex $row 1] [join [lindex $row 0] " "]]
  }
}

puts "$count markers in $report"
print_counts "By type and layer" by_type
print_counts "By the floorplan part that holds the marker's centre" by_part
print_counts "By the RTL instance of the cells and nets named (a marker counts once for each)" by_module

puts "\nDensest 10 um bins (lower left corner, um)"
set rows {}
foreach key [array names by_bin] {
  lappend rows [list $key $by_bin($key)]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$top_bins - 1}]] {
  lassign [lindex $row 0] x y
  puts [format "  %6d  (%4d, %4d)  %s" [lindex $row 1] $x $y [part_of [expr {$x + 5}] [expr {$y + 5}]]]
}
