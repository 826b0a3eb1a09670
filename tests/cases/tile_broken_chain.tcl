# ----------------------------------------------------------------------------
# tile_broken_chain.tcl : one scan input moved to its own flop's output
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    puts "SI of [$inst getName] moved to its own QN"
    break
  }
}
