# CHANNEL MOUTHS
# The placer fills the mouths of the macro channels, where the channel wires
# turn into the band, and global routing then overflows there. A soft blockage
# keeps global placement out of the first 10 um of each mouth, and legalization
# may still use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]

# Macros that touch the core's top or bottom edge form the two rows. The
# lower macro of an index stack has the upper one's span, so it is left out.
set rows [dict create]
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] < $margin} {
      dict lappend rows north $box
    } elseif {[$box yMin] - [$core yMin] < $margin} {
      dict lappend rows south $box
    }
  }
}

set count 0
dict for {side boxes} $rows {
  set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[$right xMin] - [$left xMax] < $dbu} {
      continue
    }
    if {$side eq "north"} {
      set edge [expr {min([$left yMin], [$right yMin])}]
      set y0 [expr {$edge - $depth}]
      set y1 $edge
    } else {
      set edge [expr {max([$left yMax], [$right yMax])}]
      set y0 $edge
      set y1 [expr {$edge + $depth}]
    }
    set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
    $blockage setSoft
    incr count
  }
}
puts "Soft blockages at channel mouths: $count"
