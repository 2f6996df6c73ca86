read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stem $::env(HANDOFF_DIR)/stavanger_dict

# NETLISTS
# Fill, decap and tap cells have no signal pin. They stay in the netlist for
# layout versus schematic and leave the one for timing and simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd $stem.phys.v

# ABSTRACT
# The writer's own obstructions cover each used layer whole, pins and
# implants included. Only the pins and the header are kept from it, and
# every signal layer gets the die less a clearance of one track around each
# pin on that layer. M8 and M9 carry the grid, which is written as the
# supply pins.
write_abstract_lef -bloat_occupied_layers $stem.raw.lef

proc cut_rectangle {rectangles hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $rectangle
      continue
    }
    if {$hy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $x0 $hy1 $x1 $y1]
    }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} {
      lappend result [list $x0 $low $hx0 $high]
    }
    if {$hx1 < $x1} {
      lappend result [list $hx1 $low $x1 $high]
    }
  }
  return $result
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set holes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $clearance)}] \
        [expr {max([$die yMin], [$box yMin] - $clearance)}] \
        [expr {min([$die xMax], [$box xMax] + $clearance)}] \
        [expr {min([$die yMax], [$box yMax] + $clearance)}]]
    }
  }
}

set units [$tech getDbUnitsPerMicron]
set obstructions "  OBS\n"
foreach name $obstruction_layers {
  set rectangles [list $die_box]
  if {[dict exists $holes $name]} {
    foreach hole [dict get $holes $name] {
      set rectangles [cut_rectangle $rectangles $hole]
    }
  }
  append obstructions "    LAYER $name ;\n"
  foreach rectangle $rectangles {
    append obstructions "      RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $units}]}] { }] ;\n"
  }
}
append obstructions "  END\n"

set stream [open $stem.raw.lef]
set text [read $stream]
close $stream

# SUPPLY PINS
# Each rail's pin is every M8 and M9 strap of its mesh, in place of the
# segments under the bumps that the DEF pin holds, so a top strap of the
# other rail over the block shows as a short.
foreach supply {VDD VSS} {
  set port "    PORT\n"
  foreach layer {M8 M9} {
    append port "      LAYER $layer ;\n"
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
          set rectangle [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          append port "        RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $units}]}] { }] ;\n"
        }
      }
    }
  }
  append port "    END\n"
  set pin_start [string first "\n  PIN $supply\n" $text]
  set port_start [string first "\n    PORT\n" $text $pin_start]
  set pin_end [string first "\n  END $supply\n" $text $pin_start]
  if {$pin_start < 0 || $port_start < 0 || $port_start > $pin_end} {
    error "abstract: no $supply pin in $stem.raw.lef"
  }
  set text "[string range $text 0 $port_start]$port[string range $text $pin_end+1 end]"
}

set start [string first "\n  OBS\n" $text]
set end [string first "\nEND [$block getName]\n" $text]
if {$start < 0 || $end < $start} {
  error "abstract: no obstruction section in $stem.raw.lef"
}
set stream [open $stem.lef w]
puts -nonewline $stream "[string range $text 0 $start]$obstructions[string range $text $end+1 end]"
close $stream
file delete $stem.raw.lef
