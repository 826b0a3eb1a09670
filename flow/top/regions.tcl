# ----------------------------------------------------------------------------
# regions.tcl : sponge fence, control, join and challenge regions of scu
# ----------------------------------------------------------------------------

# Leaf cells of one RTL instance, by the path prefix that synthesis keeps
proc cells_under {path} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$path." [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "no cells under $path"
  }
  return $cells
}

proc fence {name type box paths} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach path $paths {
    foreach inst [cells_under $path] {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells in $box"
}

# ----------------------------------------------------------------------------
# Sponge
# ----------------------------------------------------------------------------
# The Keccak round is wire-bound, so the sponge gets the band between the
# control unit's region and SRAM pair 0 to itself. It spans the band above
# the stream strip, whose rows below it take the result registers and port
# buffers. The strip is 48 rows taller than the SRAMs' offset. The clock
# tree's buffers for the result FIFO left 36 of its flops without a site
# there with no extra rows, and 8 with 8. With 16, the strip's cells filled
# 97% of it after the clock tree (run 21), and global routing's repair
# buffers then left 37 cells without a site within 60 um. With 48, they
# still filled 73% to 97% of its 10 um bins after global routing (run 24),
# and the router left 483 violations where the strip ends at the lower
# west corner of column 0's first SRAM (run 25). The strip now has 24 rows
# more.
#
# The fence starts 6 um east of the keep-out, so that the control unit's
# region is wider (below).
set sponge_west 46.0
set strip_top [expr {$sram_y + 12.96 + 6.48}]
fence sponge EXCLUSIVE [list $sponge_west $strip_top 100 $row_y(0)] {u_sponge}

# The pocket between the keep-out's east edge and the fence's west edge,
# below the control unit's region, stays free of cells: its rows start at
# the fence. The control unit's wires to the strip and to the SRAM pairs
# pass the keep-out's corner there. Left open, the strip's cells filled 90%
# of it in placement (a scratch placement with the fence at x 46 um).
set pocket_x    [dbu $sponge_west]
set pocket_low  [dbu $strip_top]
set pocket_high [dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $pocket_low || [$box yMax] > $pocket_high || [$box xMin] >= $pocket_x} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set skipped    [expr {($pocket_x - [$box xMin] + $site_width - 1) / $site_width}]
  set name       [$row getName]
  set origin_x   [expr {[$box xMin] + $skipped * $site_width}]
  set origin_y   [$box yMin]
  set orient     [$row getOrient]
  set sites      [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
}

# ----------------------------------------------------------------------------
# Control and join
# ----------------------------------------------------------------------------
# The area above the keep-out, widened east to the sponge's fence, is split
# between two regions. The AHB-Lite slave, the crossings and the sequencer
# (about 700 um2 of cells) take its lower 32 um beside their west pins. The
# join (about 350 um2) takes the upper 20 um, between the chain ends at the
# west edge of column 0 and the sponge, which absorbs its sums. Left free,
# the join was pulled into the 12 um west margin and its adders missed by
# 526 ps. Legalization keeps other cells out of both regions, whatever their
# type. At 40 um wide, the control unit's cells needed 0.60 of its area in
# global placement and filled 55% to 79% of its 5 um bins after global
# routing (run 24); with the sponge as dense beside it, the router left
# 1,844 violations at the keep-out's corner (run 25). At 46 um they need
# about half of it, which the placement density allows (settings.tcl).
set join_y [expr {[lindex $keepout 3] + 32.0}]
fence control INCLUSIVE [list 0 [lindex $keepout 3] $sponge_west $join_y] {u_ahb u_cdc u_sequencer}
fence join    INCLUSIVE [list 0 $join_y $sponge_west $row_y(0)] {u_join}

# ----------------------------------------------------------------------------
# Challenge
# ----------------------------------------------------------------------------
# The challenge unit (about 270 um2 of cells) takes the west margin beside
# tile r0c0, above the join and the control unit, which trade its squeeze
# and its results. Left free, global placement split it between that margin
# and the channel east of r0c0, so its inner nets crossed the tile, which
# leaves no horizontal track: 9,561 of the 13,595 overflow of run 17's global
# routing lay over r0c0 and its margin.
set challenge_top [expr {$row_y(0) + 56.0}]
fence challenge INCLUSIVE [list 0 $row_y(0) $west_margin $challenge_top] {u_challenge}
