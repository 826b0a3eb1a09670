# ----------------------------------------------------------------------------
# flat_timing.tcl : flat OpenSTA session over tiles and top
# ----------------------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
set table  $::env(TABLE)

source flow/common/kit.tcl
suppress_msg 1212

array set required {}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  set required($name) $::env($name)
  if {![file readable $::env($name)]} {
    puts "FAIL flat timing: $::env($name) is missing"
    exit 1
  }
}
set sdc flow/top/scu_$mode.sdc

set rows {}
proc row {args} {
  global rows
  lappend rows [join $args \t]
}

proc ps {value} {
  return [format %.1f $value]
}

row session $mode $corner
foreach name [lsort [array names required]] {
  row input $name $required($name)
}
row input SDC $sdc

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Every threshold flavour is read, so that a netlist with SLVT cells links.
# The tiles are linked from their netlist, never from their timing views.
foreach lib [concat [kit_liberty_files $corner {LVT RVT SLVT}] $kit_lib_dir/fakeram_256x128.lib] {
  read_liberty $lib
}
read_verilog $required(TILE_NETLIST)
read_verilog $required(TOP_NETLIST)
link_design scu

set tiles {}
foreach row_index {0 1} {
  foreach column {0 1 2 3} {
    set tile u_tile_r${row_index}c$column
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
      puts "FAIL flat timing: $tile is not a hierarchical instance of the tile netlist"
      exit 1
    }
    lappend tiles $tile
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $required(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $required(TILE_SPEF)
}

# A driver without parasitics is a fault when its net has a load. The fanout
# one level out holds the driver itself, so a driver with no load has one.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set loadless 0
set section ""
array set expected {}
array set listed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    set expected($section) $count
    set listed($section) 0
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    puts "FAIL flat timing: unparsed annotation line '$line'"
    exit 1
  }
  # Looked up by exact name, since bus brackets would be taken as a pattern
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin] || $pin eq "NULL"} {
    puts "FAIL flat timing: annotation names $name, which is neither a pin nor a port"
    exit 1
  }
  incr listed($section)
  set loads [llength [get_fanout -from $pin -flat -pin_levels 1]]
  if {$section eq "unannotated" && $loads == 1} {
    incr loadless
    continue
  }
  lappend unannotated [list $section $name]
}
foreach section {unannotated "partially unannotated"} {
  if {![info exists expected($section)] || $expected($section) != $listed($section)} {
    puts "FAIL flat timing: the annotation report does not list its $section drivers"
    exit 1
  }
}
row annotation [llength $unannotated] $loadless
foreach entry $unannotated {
  row unannotated {*}$entry
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With the tree marked as built, the SDC measures its port budgets from the
# mean clock arrival, as the sign-off does on a routed level.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register of shift mode unclocked. The
# constant goes on the scan flops' enables alone, and the gates stay open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    puts "FAIL flat timing: no scan flop enable found for shift mode"
    exit 1
  }
  set_case_analysis 1 $scan_enables
  puts "Scan flop enables held at 1: [llength $scan_enables]"
  # scan_en is held at 1 through the whole shift, as the shift mode's case
  # analysis says; it is free here only so that the gates pass clocks. So
  # its paths are not timed. Timed, its fabric_clk budget (for the fabric
  # domain's flops) met the 1 ns bound between the clocks at the core_clk
  # gates' test enables: -4,199.3 ps at SS on run 26, a path that exists
  # in no mode (its core_clk budget met the same gates by 4,717.6 ps).
  set_false_path -from [get_ports scan_en]
}

if {[info exists ::env(FAULTS)]} {
  puts "Faults from $::env(FAULTS)"
  source $::env(FAULTS)
  row input FAULTS $::env(FAULTS)
}

foreach clock [all_clocks] {
  row period [get_name $clock] [ps [get_property $clock period]]
}

# Arrivals are read from pin properties, which need a timed design
worst_slack -max

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both, since the core_clk
# skew grows at the slow corner. The typical session serves the skew alone.
array set checks_of {ss {setup hold} ff hold}
array set delay_of {setup max hold min}
set checks {}
if {[info exists checks_of($corner)]} {
  set checks $checks_of($corner)
}

proc path_row {kind name check path_end} {
  row $kind $name $check [ps [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

foreach check $checks {
  set worst [find_timing_paths -path_delay $delay_of($check) -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    puts "FAIL flat timing: no $check path in mode $mode"
    exit 1
  }
  path_row worst all $check [lindex $worst 0]
}

# ----------------------------------------------------------------------------
# Tile-to-tile hops
# ----------------------------------------------------------------------------
# name, kind, launch tile, its pins, capture tile, its pins
set hops {}
foreach row_index {0 1} {
  foreach column {0 1 2} {
    set west u_tile_r${row_index}c$column
    set east u_tile_r${row_index}c[expr {$column + 1}]
    lappend hops [list sum_r${row_index}_c[expr {$column + 1}]_c$column chain $east sum_o_* $west sum_i_*]
    lappend hops [list cmd_r${row_index}_c${column}_c[expr {$column + 1}] command $west cmd_o_* $east cmd_i_*]
  }
}
foreach column {0 1 2 3} {
  set lower u_tile_r0c$column
  set upper u_tile_r1c$column
  lappend hops [list read_c$column feedthrough $lower pass_rd_o_* $upper feed_rd_*]
  lappend hops [list write_c$column feedthrough $upper feed_wr_* $lower pass_wr_i_*]
}

# Clock gates on a hop are no registers of it
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

foreach hop $hops {
  lassign $hop name kind launch_tile launch_pins capture_tile capture_pins
  set outputs [get_pins $launch_tile/$launch_pins]
  set inputs  [get_pins $capture_tile/$capture_pins]
  row hop $name $kind $launch_tile $capture_tile

  # OpenSTA found no path through both hierarchical pins of one net, so a hop
  # is timed through its input pins, which the launch tile alone drives.
  foreach check $checks {
    set found [find_timing_paths -through $inputs -path_delay $delay_of($check) \
                 -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts "FAIL flat timing: no $check path on hop $name"
      exit 1
    }
    path_row hop_path $name $check [lindex $found 0]
  }

  # Registers on either side of the hop, by their clock pins
  foreach side {launch capture} {
    if {$side eq "launch"} {
      set ends [get_fanin -to $outputs -flat -startpoints_only -only_cells]
    } else {
      set ends [get_fanout -from $inputs -flat -endpoints_only -only_cells]
    }
    foreach cell $ends {
      foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $register_pins [get_full_name $pin]]} {
          row hop_register $name $side [get_full_name $pin]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------------
# Their paths are not timed at all, so each one is written out for the judge
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e30} {
    row unclocked [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at every core_clk register
# ----------------------------------------------------------------------------
# Each arrival is taken on the rising edge. A register on the falling edge is
# written out as such, so that the skew check fails instead of missing it.
set rise_time [sta::time_sta_ui [[get_clocks core_clk] time rise]]
foreach pin [all_registers -fall_clock core_clk -clock_pins] {
  row falling_edge [get_full_name $pin]
}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set owner top
  regexp {^(u_tile_r[01]c[0-3])/} $name -> owner
  row clock_pin $name $owner \
    [ps [expr {[get_property $pin arrival_min_rise] - $rise_time}]] \
    [ps [expr {[get_property $pin arrival_max_rise] - $rise_time}]]
}

row end

set file [open $table w]
puts $file [join $rows \n]
close $file
puts "flat timing: [llength $rows] rows in $table"
