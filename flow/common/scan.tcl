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
