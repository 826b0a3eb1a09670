# ----------------------------------------------------------------------------
# load.tcl : OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source $::env(LEVEL_DIR)/design.tcl
source $::env(LEVEL_DIR)/settings.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
source $kit_dir/liberty_suppressions.tcl

proc read_physical_views {} {
  global vt_list macro_lefs
  read_lef [kit_tech_lef]
  foreach lef [concat [kit_cell_lefs $vt_list] $macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {corner} {
  global vt_list macro_liberty
  foreach lib [concat [kit_liberty_files $corner $vt_list] $macro_liberty($corner)] {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for repair after the clock tree
proc read_corner_views {corners} {
  global vt_list macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_liberty_files $corner $vt_list] $macro_liberty($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_checkpoint {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc apply_cell_rules {} {
  global kit_dont_use kit_dir
  set_dont_use $kit_dont_use
  source $kit_dir/setRC.tcl
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Net and clock queries
# ----------------------------------------------------------------------------
# The cell that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# core_clk's rising arrival at SS on a pin, or nothing where it has none
proc core_clock_arrival_ps {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk ss]]
}

# The same for a pin that must have one
proc clock_arrival_ps {pin_name} {
  set arrival [core_clock_arrival_ps [sta::find_pin $pin_name]]
  if {$arrival eq ""} {
    error "no core_clk arrival at SS on $pin_name"
  }
  return $arrival
}

# ----------------------------------------------------------------------------
# Level hooks
# ----------------------------------------------------------------------------
proc legalize_cells {} {
  detailed_placement
}

# Hold repair after the tree, at global routing and on the routed database,
# unless the level's settings turn it off
proc hold_repair_on {} {
  global tree_hold_repair
  return [expr {![info exists tree_hold_repair] || $tree_hold_repair}]
}

proc apply_route_adjustments {} {
  global route_adjustments route_region_adjustments
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  # A level may leave more of some layers free in boxes of its own (um).
  # The global router subtracts a region's share from what the layer's
  # obstructions leave, and where they leave nothing the count wraps round
  # (GRT-0114, and more resources than the layer has): a box must stay off
  # the keep-outs and macros.
  if {[info exists route_region_adjustments]} {
    foreach {box layers adjustment} $route_region_adjustments {
      foreach layer $layers {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
      }
    }
  }
}

proc before_clock_tree {} {}
proc after_clock_tree {} {}

if {[file exists $::env(LEVEL_DIR)/hooks.tcl]} {
  source $::env(LEVEL_DIR)/hooks.tcl
}
