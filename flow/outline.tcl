set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Count each plain flop at the size of the scan flop that replaces it after the
# floorplan, so that scan does not eat into the utilization margin.
set cell_area 0.0
set macro_area 0.0
set macro_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$name eq "fakeram_256x64" && ![string match u_probe.* [$inst getName]]} {
      set name index_buffer
    }
    dict incr macro_count $name
    dict set macro_width $name [expr {[$master getWidth] / double($dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFHx$drive$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ROW WIDTH
# Each macro row holds half the key and index macros and one set of four
# 256x128 macros (heap in the north row, replay in the south). Index macros
# stand in stacks of two, and every pair of macros faces one channel.
set keys [expr {[dict get $macro_count fakeram7_256x256] / 2}]
set index_stacks [expr {[dict get $macro_count fakeram_256x64] / 4}]
set pages [expr {[dict get $macro_count fakeram_256x128] / 2}]
set row_width [expr {
  $keys * [dict get $macro_width fakeram7_256x256] +
  $index_stacks * [dict get $macro_width fakeram_256x64] +
  $pages * [dict get $macro_width fakeram_256x128] +
  $keys / 2 * $::env(KEY_CHANNEL) +
  ($index_stacks + $pages) / 2 * $::env(MACRO_CHANNEL)}]

# OUTLINE
# The rows set the width. The height gives the target utilization, but never
# less than the aspect limit allows.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(($row_width + 2 * $halo) / $site_width) * $site_width}]
# The die stands this margin around the core.
set margin 1.08

# A derivative for a narrower slot (OUTLINE=narrow) takes its die width from the
# slot, and the macros that its rows cannot hold stand in the band.
if {[info exists ::env(OUTLINE_DIE_WIDTH)] && $::env(OUTLINE_DIE_WIDTH) ne ""} {
  set core_width [expr {floor(($::env(OUTLINE_DIE_WIDTH) - 2 * $margin) / $site_width + 1e-6) * $site_width}]
}
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {max($core_height, $core_width / $::env(CORE_MAX_ASPECT))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline was fixed at RTL freeze. A later netlist that needs fewer rows
# keeps the frozen height, and one that needs more stops here.
if {[info exists ::env(FROZEN_CORE_HEIGHT)] && $::env(FROZEN_CORE_HEIGHT) ne ""} {
  if {$core_height > $::env(FROZEN_CORE_HEIGHT) + 0.001} {
    error [format "the cells need a core %.3f um high, over the frozen %.3f um" $core_height $::env(FROZEN_CORE_HEIGHT)]
  }
  set core_height $::env(FROZEN_CORE_HEIGHT)
}

if {$core_height > $core_width * $::env(CORE_MAX_ASPECT) + 0.001} {
  error [format "a core %.3f um high at %.3f um wide is over the aspect limit" $core_height $core_width]
}

# The die starts at the block origin, which is a VSS bump site.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, row %.2f um" $cell_area $macro_area $row_width]
puts [format "Outline: core %.3f x %.3f um, utilization %.1f%%, aspect %.3f" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
