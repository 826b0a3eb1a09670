# ----------------------------------------------------------------------------
# common.tcl : verdict lines and top database of the own checks
# ----------------------------------------------------------------------------

# One PASS or FAIL line for a check, with up to 20 of its faults
proc verdict {name faults detail} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
  } else {
    puts "PASS $name: $detail"
  }
}

# The top's database, with a bad input's faults applied at global scope. The
# calling check's own stop proc reports a missing or foreign database.
proc read_top_database {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  read_db $path
  puts "top $path"
  if {[info exists ::env(FAULTS)]} {
    puts "Faults from $::env(FAULTS)"
    uplevel #0 [list source $::env(FAULTS)]
  }
  set block [ord::get_db_block]
  if {[$block getName] ne "scu"} {
    stop "the database holds [$block getName], not scu"
  }
  return $block
}
