# ----------------------------------------------------------------------------
# reroute.tcl : routing on a routed database, shared by the ECO stages
# ----------------------------------------------------------------------------

# Violations that a router report lists, counted by their 'violation type:'
# lines. A missing report stops the stage, and so does a report that has
# lines but none of that form, since that would be a changed format read as
# no violations.
proc route_violations {report} {
  if {![file exists $report]} {
    error "reroute: the report $report is missing"
  }
  set count 0
  set lines 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    incr lines
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  if {$lines && !$count} {
    error "reroute: $report has $lines lines but no 'violation type:' line"
  }
  return $count
}

# Each net's pins, with each pin's cell, master, place and orientation, so
# that a resized or moved cell counts as a change of its nets too
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $signatures
}

# Takes the wires off every net whose signature differs from the one given
# (new nets included) and returns how many nets that was
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# Takes the wires off every net but the supplies (each keeps its guides), and
# returns how many nets that was. The ECO stages route from the guides
# alone: starting from the routed wires, the detailed router stopped on a
# pin without an access point (DRT-1231) on nets that no edit had touched,
# at the top (runs 27 to 29) and in the tile (run tile 10), and each
# restart took it back to its first pass.
proc unroute_all_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# The net of a pin named as the router names it (a cell name may keep the
# backslashes of its escaped brackets)
proc net_of_router_pin {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name  [string range $pin 0 [expr {$slash - 1}]]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "reroute: no cell for the router's pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "reroute: no net on the router's pin $pin"
  }
  return [$iterm getNet]
}

# Detailed routing from the database as it stands, for at most the given
# passes, with a report for each pass. The router can stop on a pin that
# has no access point (DRT-1231) on a net whose wires it did not touch;
# the wires of each such pin's net are then taken off and the router starts
# again, at most four times. Any other stop, or a DRT-1231 whose pin
# cannot be read from the log, ends the stage.
proc route_on {report passes log} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    puts "Detailed routing, attempt $attempt: passes 0 to $passes at most"
    if {![catch {
      tee -file $log [list detailed_route \
        -output_drc $report \
        -drc_report_iter_step 1 \
        -droute_end_iter $passes \
        -verbose 1]
    } message]} {
      return $attempt
    }
    if {![string match *DRT-1231* $message]} {
      error "reroute: the router stopped: $message"
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [lsort -unique [lmap {all pin} \
      [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    if {![llength $pins]} {
      error "reroute: the router stopped on DRT-1231, and $log names no pin"
    }
    foreach pin $pins {
      set net [net_of_router_pin $pin]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Wires taken off [$net getName] for $pin, which has no access point"
    }
  }
  error "reroute: the router still stopped on DRT-1231 after four attempts"
}
