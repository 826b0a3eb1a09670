# ----------------------------------------------------------------------------
# floorplan.tcl : netlist to floorplan checkpoint
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/common/report.tcl

read_physical_views
read_timing_views ss
read_verilog $build_dir/synth.v
link_design $design

# ----------------------------------------------------------------------------
# A driver for each output port
# ----------------------------------------------------------------------------
# Synthesis gives a module one tie cell for each constant, so the tile's
# constant feed_wr_data[31] and [63] (and its scan outputs until the chains
# are stitched) were one net, whose layout joined the two top nets that are
# connected to them: eight LVS shorts at the top (runs/top_30.rst). Every
# output port after the first on a net gets a driver of its own: a copy of
# the tie cell where a tie cell drives the net, else a buffer.
proc own_port_drivers {} {
  global vt_list
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    set outputs [lsearch -all -inline -not [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : ""}
    }] ""]
    if {[llength $outputs] < 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "floorplan: net [$net getName] carries [llength $outputs] output ports and no cell drives it"
    }
    set master [[$driver getInst] getMaster]
    set tie [regexp {^TIE(HI|LO)} [$master getName]]
    if {!$tie} {
      set master [[ord::get_db] findMaster [kit_cell BUFx2 [lindex $vt_list 0]]]
    }
    foreach bterm [lrange $outputs 1 end] {
      set name [$bterm getName]
      if {[$block findNet $name] ne "NULL"} {
        set name port_driver_${added}_net
      }
      set port_net [odb::dbNet_create $block $name]
      $bterm disconnect
      $bterm connect $port_net
      set inst [odb::dbInst_create $block $master port_driver_$added]
      if {$tie} {
        [$inst findITerm [[$driver getMTerm] getName]] connect $port_net
      } else {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
      }
      incr added
    }
  }
  return $added
}
puts "Output ports given a driver of their own: [own_port_drivers]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $scan_enable_port]
puts "Scan flops: $swapped DFFHQN replaced by SDFH"

# ----------------------------------------------------------------------------
# Outline, rows, tracks and pins
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master [kit_cell TAPCELL [lindex $vt_list 0]]
tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source flow/common/supplies.tcl
global_connect

write_checkpoint floorplan
report_cells floorplan
