# ----------------------------------------------------------------------------
# flat_slow_hop_late_tile.tcl : slow hop, late tile, late capture at SS
# ----------------------------------------------------------------------------

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==$direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

# Sum hop from r0c1 to r0c0, 900 ps on its valid wire
set_assigned_delay -net -from [leaf_pins u_tile_r0c1/sum_o_valid output] \
  -to [leaf_pins u_tile_r0c0/sum_i_valid input] 900

# core_clk reaches tile r1c3 200 ps later than it does now. The wire delays
# are read from a timed design, and the assigned delay replaces them. The
# tile's clock pin hangs on a leaf of its own clock trunk, whose driver is
# found from the net outside the tile.
set tile_clock_net [get_nets -of_objects [get_pins u_tile_r1c3/core_clk]]
set driver [leaf_pins [get_full_name $tile_clock_net] output]
if {![llength $driver]} {
  error "no driver on [get_full_name $tile_clock_net], the net of u_tile_r1c3/core_clk"
}
worst_slack -max
foreach load [leaf_pins u_tile_r1c3/core_clk input] {
  set wire [get_timing_edges -from $driver -to $load]
  if {$wire eq ""} {
    error "no wire from [get_full_name $driver] to [get_full_name $load]"
  }
  foreach edge {rise fall} {
    foreach side {min max} {
      set_assigned_delay -net -$edge -$side -from $driver -to $load \
        [expr {[get_property $wire delay_${side}_$edge] + 200}]
    }
  }
}

# At SS alone, core_clk reaches the registers behind u_tile_r0c1's command
# inputs 300 ps late, so hop cmd_r0_c0_c1 misses hold at SS and not at FF.
# The clock pins are found as the session finds a hop's capture registers.
if {$corner eq "ss"} {
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set capture_cells [get_fanout -from [get_pins u_tile_r0c1/cmd_i_*] -flat -endpoints_only -only_cells]
  foreach cell $capture_cells {
    foreach load [get_pins -of_objects $cell] {
      if {![dict exists $clock_pins [get_full_name $load]]} {
        continue
      }
      set leaf {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"] {
        if {![get_property $pin is_hierarchical]} {
          lappend leaf $pin
        }
      }
      set wire [get_timing_edges -from $leaf -to $load]
      foreach edge {rise fall} {
        foreach side {min max} {
          set_assigned_delay -net -$edge -$side -from $leaf -to $load \
            [expr {[get_property $wire delay_${side}_$edge] + 300}]
        }
      }
    }
  }
}
