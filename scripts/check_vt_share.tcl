# Share of SLVT cells in a layout, against the 35% cap.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
set layout build/flow/results/asap7/stavanger_dict/base/6_final.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}
read_def $layout

set limit_pct 35.0
set counts [dict create SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  puts "FAIL no standard cells found in $layout"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: SLVT %d, LVT %d, RVT %d; SLVT share %.1f%% (limit %.0f%%)" \
  $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL SLVT share over the limit"
  exit 1
}
puts "PASS SLVT share"
