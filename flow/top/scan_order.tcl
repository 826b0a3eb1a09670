# ----------------------------------------------------------------------------
# scan_order.tcl : scan order by clock branch, then by location
# ----------------------------------------------------------------------------

# At the top, flops behind different clock gates sit side by side. A chain
# that runs by location alone crosses between gated and free branches at
# almost every stage, and the branches' skew then breaks hold on the scan
# inputs (-310 ps at FF on 6,097 endpoints in a trial). The top's chains
# therefore take each clock net's flops together, in a serpentine, and the
# groups in the order of their centres.
proc clock_branch_order {flops column_um} {
  array set members {}
  foreach inst $flops {
    lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set centres {}
  foreach net [array names members] {
    set x 0
    set y 0
    foreach inst $members($net) {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members($net)]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set ordered {}
  foreach net [serpentine_sort $centres $column_um] {
    lappend ordered {*}[serpentine_order $members($net) $column_um]
  }
  return $ordered
}
