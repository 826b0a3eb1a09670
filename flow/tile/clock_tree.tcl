# ----------------------------------------------------------------------------
# clock_tree.tcl : scu_tile clock tree steps, sourced by the clock tree stage
# ----------------------------------------------------------------------------
# The chain's valid registers hang on the ungated register tree, and their
# data registers behind the chain's clock gates. A neighbour hop launches
# both in one tile and captures both in the next, so a valid register
# clocked apart from its data adds to the hop's skew. In run tile 8,
# sum_o_valid came at 237.0 ps at SS against 218.7 to 224.3 ps for the sum
# registers, and the top's run 31 read 36.2 ps of skew on a sum hop against
# the specification's 30 ps. A valid register outside its data registers'
# range is therefore hung on the latest net up the ungated tree that
# switches before that range (the tap), through the delay chain that brings
# it nearest the range's middle.

# Valid registers, each with the ports of its data
set hop_valid_registers {
  u_chain.sum_o_valid_reg {sum_o_g*}
  u_chain.cmd_o_valid_reg {cmd_o_kind* cmd_o_chal*}
}
set valid_clock_tolerance_ps 3.0

# Delay chains tried between the tap and the register. On run tile 8's
# placement the bare tap came 14 ps before the sum registers and the fastest
# single buffer (BUFx6f) 1 ps after them, so inverter pairs are tried too.
set valid_clock_chains {
  {}
  BUFx2
  BUFx4f
  BUFx6f
  {INVx2 INVx2}
  {INVx4 INVx4}
  {BUFx4f BUFx4f}
}

proc update_clock_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Earliest and latest clock arrival of the registers that launch the ports
proc data_clock_range {ports} {
  set arrivals {}
  foreach cell [get_fanin -to [get_ports $ports] -flat -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    set pin  [sta::find_pin $name/CLK]
    if {$pin ne "" && $pin ne "NULL"} {
      lappend arrivals [clock_arrival_ps $name/CLK]
    }
  }
  if {![llength $arrivals]} {
    error "no register launches $ports"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Hang a clock pin on tap through a chain of cells placed beside its
# register; returns the cells. Each output net is named apart from its cell
# (NAME_net), to keep the netlist's and the parasitics file's names distinct.
proc hang_clock_pin {pin tap chain} {
  global vt_list
  set block [ord::get_db_block]
  set register [$pin getInst]
  lassign [$register getLocation] x y
  set net   $tap
  set cells {}
  foreach cell $chain {
    set master [[ord::get_db] findMaster [kit_cell $cell [lindex $vt_list 0]]]
    set name   valid_clock_cell_[incr ::valid_clock_cells]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$register getGroup] ne "NULL"} {
      [$register getGroup] addInst $inst
    }
    lappend cells $inst
    set net $output
  }
  $pin disconnect
  $pin connect $net
  return $cells
}

proc unhang_clock_pin {pin net cells} {
  $pin disconnect
  $pin connect $net
  foreach inst [lreverse $cells] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr ::valid_clock_cells -1
  }
}

proc align_valid_clock {register ports} {
  global valid_clock_tolerance_ps valid_clock_chains
  set block [ord::get_db_block]
  lassign [data_clock_range $ports] low high
  set middle [expr {($low + $high) / 2.0}]
  set before [clock_arrival_ps $register/CLK]
  if {$before >= $low - $valid_clock_tolerance_ps && $before <= $high + $valid_clock_tolerance_ps} {
    puts [format "%s clocked at %.1f ps, within its data registers' %.1f to %.1f ps" \
      $register $before $low $high]
    return
  }

  # Latest net up the ungated tree that switches before the range
  set pin  [[$block findInst $register] findITerm CLK]
  set leaf [$pin getNet]
  set tap  $leaf
  while {1} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "no buffer above $register's clock pin switches before $low ps"
    }
    if {[clock_arrival_ps [$driver getName]/Y] < $low} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }

  # Chains from the tap
  set best_offset 1e30
  foreach chain $valid_clock_chains {
    set cells [hang_clock_pin $pin $tap $chain]
    update_clock_arrivals
    set arrival [clock_arrival_ps $register/CLK]
    puts [format "  %s from %s through {%s}: %.1f ps" $register [$tap getName] $chain $arrival]
    if {abs($arrival - $middle) < $best_offset} {
      set best $chain
      set best_offset [expr {abs($arrival - $middle)}]
    }
    unhang_clock_pin $pin $leaf $cells
  }
  hang_clock_pin $pin $tap $best
  update_clock_arrivals
  puts [format "%s clocked from %s through {%s}, %.1f ps before and %.1f ps now, data registers %.1f to %.1f ps" \
    $register [$tap getName] $best $before [clock_arrival_ps $register/CLK] $low $high]
}

set valid_clock_cells 0

proc after_clock_tree {} {
  global hop_valid_registers
  # Arrivals are compared on legal positions
  legalize_cells
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  update_clock_arrivals

  foreach {register ports} $hop_valid_registers {
    align_valid_clock $register $ports
  }
  legalize_cells

  update_clock_arrivals
  foreach {register ports} $hop_valid_registers {
    lassign [data_clock_range $ports] low high
    puts [format "%s clocked at %.1f ps at SS after legalization, data registers %.1f to %.1f ps" \
      $register [clock_arrival_ps $register/CLK] $low $high]
  }
}
