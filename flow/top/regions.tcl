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
# keep-out and SRAM pair 0 to itself. It spans the band above the stream
# strip, whose rows below it take the result registers and port buffers. The
# strip is 48 rows taller than the SRAMs' offset. The clock tree's buffers
# for the result FIFO left 36 of its flops without a site there with no
# extra rows, and 8 with 8. With 16, the strip's cells filled 97% of it
# after the clock tree (run 21), and global routing's repair buffers then
# left 37 cells without a site within 60 um.
set strip_top [expr {$sram_y + 12.96}]
fence sponge EXCLUSIVE [list 40 $strip_top 100 $row_y(0)] {u_sponge}

# ----------------------------------------------------------------------------
# Control and join
# ----------------------------------------------------------------------------
# The area above the keep-out is split between two regions. The AHB-Lite
# slave, the crossings and the sequencer (about 690 um2 of cells) take its
# lower 32 um beside their west pins. The join (about 340 um2) takes the
# upper 20 um, between the chain ends at the west edge of column 0 and the
# sponge, which absorbs its sums. Left free, the join was pulled into the
# 12 um west margin and its adders missed by 526 ps. Legalization keeps
# other cells out of both regions, whatever their type.
set join_y [expr {[lindex $keepout 3] + 32.0}]
fence control INCLUSIVE [list 0 [lindex $keepout 3] 40 $join_y] {u_ahb u_cdc u_sequencer}
fence join    INCLUSIVE [list 0 $join_y 40 $row_y(0)] {u_join}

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
