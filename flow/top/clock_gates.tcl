# ----------------------------------------------------------------------------
# clock_gates.tcl : clock gates split by the location of their flops
# ----------------------------------------------------------------------------

# The tree builder takes a clock gate as one sink and balances it with the
# flops, so the flops behind a gate come late by the depth of the gate's own
# subtree, which is some 400 ps for the sponge's 1,600 flops. A gate with
# more flops than the limit is copied, one copy for each group of flops in a
# serpentine over columns, so that each subtree is shallow.
proc split_clock_gates {max_sinks column_um} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend flops [$iterm getInst]
      }
    }
    set groups [expr {int(ceil([llength $flops] / double($max_sinks)))}]
    if {$groups < 2} {
      continue
    }
    set ordered [serpentine_order $flops $column_um]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$gate getName]_copy$group
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      # The copy stays in its unit's fence with the gate and the flops, or
      # the legalizer moves it and its subtree out (80 um in run 17)
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $gated_net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}
