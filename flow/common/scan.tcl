# ----------------------------------------------------------------------------
# scan.tcl : scan flop replacement by odb
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on ASAP7, so every DFFHQN is rebuilt here as
# the SDFH of the same drive and flavour, under the same instance name. Both
# have only QN, so the data polarity is unchanged.
proc swap_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $old_name -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan flop SDFH${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net

    # SI takes the flop's own QN until the chains are stitched by location,
    # so every SI is driven without a tie net of thousands of loads.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching by location
# ----------------------------------------------------------------------------

# Scan flops whose clock comes from a port, through clock gates only
proc scan_flops_of_clock {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set flops {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $flops
}

# Items in a serpentine over columns of a given width, up one column, down
# the next. Each entry is an x, a y (DBU) and the item.
proc serpentine_sort {entries column_um} {
  set column [dbu $column_um]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc serpentine_order {flops column_um} {
  return [serpentine_sort [lmap inst $flops {list {*}[$inst getLocation] $inst}] $column_um]
}

# A synchronizer's first stage may not end a chain, where its output would
# leave the domain without the second stage
proc chain_tail_allowed {inst} {
  return [expr {![string match *stage1_reg [$inst getName]]}]
}

# The port net of a chain's end. A constant that drove the port alone is
# removed; a net that the port shares with other loads keeps its driver and
# the port moves to a net of its own.
proc chain_output_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block [regsub -all {[][]} $port _]chain]
    $bterm connect $net
    return $net
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$driver getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  return $net
}

# Splits a clock domain's flops into segments, one a chain, and threads each
# segment from its head port. Sinks already on a head port's net (a macro's
# chain) move behind the segment; with none, the segment ends on its tail
# port. The order proc sets the flops' sequence. Returns the chain lengths.
proc stitch_scan_chains {clock_port head_ports tail_ports column_um {order serpentine_order}} {
  set block [ord::get_db_block]
  set flops [$order [scan_flops_of_clock $clock_port] $column_um]
  set count [llength $head_ports]
  set size [expr {int(ceil([llength $flops] / double($count)))}]

  # Heads sorted by x take the segments in serpentine order
  set keyed {}
  foreach head $head_ports tail $tail_ports {
    set bterm [$block findBTerm $head]
    lassign [$bterm getFirstPinLocation] found x y
    lappend keyed [list $x $head $tail]
  }

  set lengths {}
  set start 0
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry x head tail
    set segment [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    for {set index [expr {[llength $segment] - 1}]} {$index > 0} {incr index -1} {
      if {[chain_tail_allowed [lindex $segment $index]]} {
        break
      }
    }
    set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]

    set head_net [[$block findBTerm $head] getNet]
    set onward {}
    foreach iterm [$head_net getITerms] {
      lappend onward $iterm
    }

    set previous $head_net
    foreach inst $segment {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    if {[llength $onward]} {
      foreach iterm $onward {
        $iterm disconnect
        $iterm connect $previous
      }
    } else {
      set tail_net [chain_output_net $tail]
      set last [lindex $segment end]
      set qn [$last findITerm QN]
      foreach iterm [$tail_net getITerms] {
        error "tail net of $tail still has [[$iterm getInst] getName]"
      }
      # The flop's own output net keeps its loads, and a buffer carries it
      # to the port, so the port net has one driver
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx2 [lindex $::vt_list 0]]] \
        [regsub -all {[][]} $tail _]chain_buffer]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $tail_net
      lassign [$last getLocation] lx ly
      $buffer setLocation $lx $ly
      $buffer setPlacementStatus PLACED
    }
    lappend lengths [llength $segment]
  }
  return $lengths
}
