# FRESH DATABASE
foreach lef $::env(CHECK_PLATFORM_LEFS) {
  read_lef $lef
}
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster [$block getName]]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "FAIL abstract: no macro [$block getName] in $::env(CHECK_LEF)"
  exit 1
}

# SIZE
set die [$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_size [format "%.3f x %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
set lef_size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
puts "abstract size $lef_size um, final DEF die $die_size um"
if {$lef_size ne $die_size || [$die xMin] != 0 || [$die yMin] != 0} {
  fail "abstract size $lef_size against die $die_size at ([$die xMin], [$die yMin])"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract class [$master getType], not BLOCK"
}

# PINS
proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# The M8 and M9 wires of a special net, without its vias.
proc mesh_of_net {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M8 M9}} {
        lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  lsort $shapes
}

proc inside {shape shapes} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
      return 1
    }
  }
  return 0
}

# SUPPLY MESH
# A supply pin must hold exactly the M8 and M9 wires of its special net in
# the final DEF. Each via of the net on those layers and each bump segment of
# the DEF pin must lie on one of them.
proc check_mesh {name written bump_segments} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply $name: no special net in the DEF"
    return
  }
  set expected [mesh_of_net $net]
  set missing {}
  foreach shape $expected {
    if {[lsearch -exact $written $shape] < 0} {
      lappend missing $shape
    }
  }
  set extra {}
  foreach shape $written {
    if {[lsearch -exact $expected $shape] < 0} {
      lappend extra $shape
    }
  }
  foreach layer {M8 M9} {
    set in_def [llength [lsearch -all -index 0 $expected $layer]]
    set in_lef [llength [lsearch -all -index 0 $written $layer]]
    puts "  supply $name $layer: $in_lef straps in the abstract, $in_def in the final DEF"
    if {!$in_def} {
      fail "supply $name: no $layer wire in the DEF"
    }
  }
  foreach shape $missing {
    fail "supply $name: DEF strap {$shape} is missing from the abstract"
  }
  foreach shape $extra {
    fail "supply $name: abstract shape {$shape} is no DEF strap"
  }

  set vias 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        incr vias
        set shape [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {![inside $shape $expected]} {
          fail "supply $name: via metal {$shape} lies off the straps"
        }
      }
    }
  }
  foreach shape $bump_segments {
    if {![inside $shape $written]} {
      fail "supply $name: DEF pin shape {$shape} lies off the abstract's straps"
    }
  }
  puts "  supply $name: $vias via shapes on M8 and M9 and [llength $bump_segments] bump segments lie on the straps"
}

set layers [dict create]
set signal_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name of the DEF is missing from the abstract"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the DEF"
  }
  set written [shapes_of_mterm $mterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check_mesh $name $written [shapes_of_bterm $bterm]
  } else {
    set expected [shapes_of_bterm $bterm]
    if {$expected ne $written} {
      fail "pin $name: abstract shapes {$written}, DEF shapes {$expected}"
    }
  }
  foreach shape $written {
    dict incr layers "[$bterm getSigType] [lindex $shape 0]"
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_shapes $shape
    }
  }
}
# Signal pins lie on the die edge, and the sides are counted by layer.
set sides [dict create]
foreach shape $signal_shapes {
  lassign $shape layer x0 y0 x1 y1
  set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : \
    $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
  dict incr sides "$side $layer"
  if {$side eq "inside"} {
    fail "signal pin shape on $layer at ($x0, $y0) is off the die edge"
  }
}
dict for {key count} $sides {
  puts "  signal pins $key: $count"
}

set def_pins [llength [$block getBTerms]]
set lef_pins [llength [$master getMTerms]]
puts "pins: $lef_pins in the abstract, $def_pins in the final DEF"
dict for {key count} $layers {
  puts "  $key: $count shapes"
}
if {$lef_pins != $def_pins} {
  fail "the abstract has $lef_pins pins, the DEF $def_pins"
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || ![llength [shapes_of_mterm $mterm]]} {
    fail "no $supply pin in the abstract"
    continue
  }
  foreach shape [shapes_of_mterm $mterm] {
    if {[lindex $shape 0] ni {M8 M9}} {
      fail "$supply pin shape on [lindex $shape 0]"
    }
  }
}

# OBSTRUCTIONS
# Every signal layer is obstructed over the die except at the pins, and the
# supply layers hold only the supply pins.
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0) \
    + double([$box dx]) * [$box dy]}]
  foreach shape $signal_shapes {
    lassign $shape pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "obstruction on $layer over a pin at ($x0, $y0)"
    }
  }
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $die_area : 0.0}]
  puts [format "obstruction on %s: %.2f%% of the die" $layer [expr {100.0 * $share}]]
  if {$share < 0.99 || $share > 1.0 + 1e-9} {
    fail "obstruction on $layer covers [format %.2f [expr {100.0 * $share}]]% of the die"
  }
}
foreach layer [dict keys $covered] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "obstruction on $layer"
  }
}

if {$failures} {
  puts "FAIL abstract: $failures faults"
  exit 1
}
puts "PASS abstract: size, $lef_pins pins, the M8 and M9 mesh and obstructions agree with the final DEF"
