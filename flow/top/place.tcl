# ----------------------------------------------------------------------------
# place.tcl : scu global placement and electrical repair
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/scan_order.tcl

read_timing_views ss
read_checkpoint pdn
tee -file $report_dir/place_sdc.rpt [list read_sdc $sdc_func]
apply_cell_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis drives every constant input from one tie cell. At the top the
# edge tiles' unused inputs then made one net of 1,012 pins across the die
# (GRT-0281 in run 14's global routing). Each tied pin gets a tie cell of its
# own beside it, which global placement then places.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set lib_cell [lindex [get_lib_cells [kit_cell $cell [lindex $vt_list 0]]] 0]
  set library  [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1.0 $library/[get_name $lib_cell]/$port
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Routability mode is left off. It reads the tile array, which leaves the top
# M7 alone, as congestion and inflated the sponge's cells by a quarter.
#
# The global placer charges every placement blockage to every region, which
# costs each fence the keep-out's 1,588 um2. The keep-out has no rows, so its
# blockage is lifted for global placement alone and restored before any cell
# is legalized.
set block     [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -density $place_density

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
foreach domain $scan_domains {
  lassign $domain clock heads tails
  puts "Scan chains of $clock: [stitch_scan_chains $clock $heads $tails $scan_column_um clock_branch_order] flops"
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2 [lindex $vt_list 0]]
# The scan enable is held by case analysis in functional mode, so repair
# would pass it by. It is freed for the electrical repair, which buffers its
# thousands of loads for shift mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Reset gates at their ports
# ----------------------------------------------------------------------------
# fabric_rst_n reaches hreadyout, hresp and irq through one gate each, within
# the 100 ps that its 1 ns bound leaves after their 900 ps output budget.
# Global placement pulls the port buffers and gates towards the slave, so the
# input buffer, each gate and each output buffer are set at their pins before
# legalization, in the group of the region that holds the pin.
proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc place_at_pin {inst port} {
  lassign [pin_location $port] x y
  $inst setLocation $x $y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
        return
      }
    }
  }
}

proc input_net_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [net_driver [$iterm getNet]]
    }
  }
  return ""
}

foreach iterm [[port_net fabric_rst_n] getITerms] {
  place_at_pin [$iterm getInst] fabric_rst_n
}
foreach port {hreadyout hresp irq} {
  set buffer [net_driver [port_net $port]]
  set gate [input_net_driver $buffer]
  place_at_pin $buffer $port
  if {$gate ne ""} {
    place_at_pin $gate $port
  }
  puts "Reset gate at $port: [$buffer getName], [expr {$gate eq "" ? "none" : [$gate getName]}]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
legalize_cells

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The top's paths cross the band, the channels and the margins between the
# units, so weak cells end up driving long wires. Sizing and buffering fix
# those on the legal placement, and the new buffers are legalized in turn.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup
legalize_cells
check_placement -verbose
global_connect

write_checkpoint place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary place
report_cells place
check_setup -verbose > $report_dir/place_constraints.rpt

# Supplies and macros, in the lines that the report gate reads. A macro is
# legal when it is fixed, lies inside the core and overlaps no other macro.
set core     [$block getCoreArea]
set file     [open $report_dir/place_physical.rpt w]
set floating 0
set macros   {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts $file "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts $file "unconnected supply pins $floating"

set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set fault ""
  if {![$inst isFixed]} {
    set fault "not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set fault "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set fault "overlaps [$other getName]"
    }
  }
  if {$fault ne ""} {
    puts $file "illegal macro [$inst getName] $fault"
    incr illegal
  }
}
puts $file "macros [llength $macros]"
puts $file "illegal macros $illegal"
close $file
