set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Places a stack of macros with its lower left corner at x y. The first macro of
# the stack lies nearest the band. Stacked macros stand a gap apart, because a
# wire to the first pin of one macro otherwise breaks M4 spacing to the metal of
# the macro it abuts; the gap grows the stack toward the band.
proc place_stack {stack x y orientation toward_band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [lindex $::env(MACRO_PLACE_HALO) 0]
  set gap $::env(MACRO_STACK_GAP)
  set height [expr {[height_of [lindex $stack 0]] + $gap}]
  set order [expr {$toward_band eq "up" ? [lreverse $stack] : $stack}]
  if {$toward_band eq "down"} {
    set y [expr {$y - ([llength $stack] - 1) * $gap}]
  }
  foreach inst $order {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    set y [expr {$y + $height}]
  }
}

# MACRO GROUPS
set keys [macros fakeram7_256x256 *]
set index [macros fakeram_256x64 u_probe.*]
set index_buffer {}
foreach inst [macros fakeram_256x64 *] {
  if {$inst ni $index} {
    lappend index_buffer $inst
  }
}
set heap [macros fakeram_256x128 *heap*]
set replay [macros fakeram_256x128 *replay*]
if {[llength $keys] != 8 || [llength $index] != 8 || [llength $index_buffer] != 2 ||
    [llength $heap] != 4 || [llength $replay] != 4} {
  error "floorplan: expected 8 key, 8 index, 2 index buffer, 4 heap and 4 replay macros"
}

# MACRO ROWS
# A row is a list of pairs {left right channel}, each side a stack of macros.
# The left stack turns its pins east and the right one west, so both face the
# channel between them. North-row macros keep read data at their lower end
# (MY, R0) and south-row macros at their upper end (R180, MX), nearest the band.
set key_channel $::env(KEY_CHANNEL)
set macro_channel $::env(MACRO_CHANNEL)
set rows [dict create]
dict set rows north [list \
  [list [lrange $keys 0 0] [lrange $keys 1 1] $key_channel] \
  [list [lrange $index 0 1] [lrange $index 2 3] $macro_channel] \
  [list [lrange $keys 2 2] [lrange $keys 3 3] $key_channel] \
  [list [lrange $heap 0 0] [lrange $heap 1 1] $macro_channel] \
  [list [lrange $heap 2 2] [lrange $heap 3 3] $macro_channel]]
dict set rows south [list \
  [list [lrange $keys 4 4] [lrange $keys 5 5] $key_channel] \
  [list [lrange $index 4 5] [lrange $index 6 7] $macro_channel] \
  [list [lrange $keys 6 6] [lrange $keys 7 7] $key_channel] \
  [list [lrange $replay 0 0] [lrange $replay 1 1] $macro_channel] \
  [list [lrange $replay 2 2] [lrange $replay 3 3] $macro_channel]]

set row_width 0.0
foreach pair [dict get $rows north] {
  lassign $pair left right channel
  set row_width [expr {$row_width + [width_of [lindex $left 0]] + $channel + [width_of [lindex $right 0]]}]
}
set row_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}]

set channel_centers {}
foreach side {north south} {
  set x $row_x0
  if {$side eq "north"} {
    set y [expr {$core_y1 - [height_of [lindex $keys 0]]}]
    set facing {MY R0}
    set toward_band down
  } else {
    set y $core_y0
    set facing {R180 MX}
    set toward_band up
  }
  foreach pair [dict get $rows $side] {
    lassign $pair left right channel
    place_stack $left $x $y [lindex $facing 0] $toward_band
    set x [expr {$x + [width_of [lindex $left 0]]}]
    lappend channel_centers [expr {$x + $channel / 2.0}]
    set x [expr {$x + $channel}]
    place_stack $right $x $y [lindex $facing 1] $toward_band
    set x [expr {$x + [width_of [lindex $right 0]]}]
  }
}

# INDEX BUFFER
# Both macros stand at the east end of the band with their pins turned west,
# toward the encoder, one macro channel apart.
set band_y0 [expr {$core_y0 + [height_of [lindex $keys 0]]}]
set band_y1 [expr {$core_y1 - [height_of [lindex $keys 0]]}]
set buffer_width [width_of [lindex $index_buffer 0]]
set buffer_y [expr {($band_y0 + $band_y1 - [height_of [lindex $index_buffer 0]]) / 2}]
set x [expr {$core_x1 - $halo - $buffer_width}]
foreach inst [lreverse $index_buffer] {
  place_stack [list $inst] $x $buffer_y R0 up
  set x [expr {$x - $macro_channel - $buffer_width}]
}

# PINS
# Signal pins use M4 to M7 only. Stream pins stay within the band's height.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set band_pins [format "%.2f-%.2f" [expr {$band_y0 + $halo}] [expr {$band_y1 - $halo}]]

# The 1.25 GHz grade takes every pin of the 1.175 GHz grade (PIN_PLACEMENT,
# flow/pins.tcl), so that either grade drops into the same slot. Pins placed so
# stay where they are in the later pin placement of the flow.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
} else {
  set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:$band_pins
  set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:$band_pins
  set_io_pin_constraint -pin_names [port_names {scan_* test_mode tms tdi tdo trst_n}] -region bottom:*

  # The clock enters above the channel nearest the middle of the die, where its
  # trunk runs down to the band. Reset and TCK sit beside it.
  set middle [expr {$die_x1 / 2}]
  set trunk_x [lindex [lsort -real -index 0 [lmap center $channel_centers {
    list [expr {abs($center - $middle)}] $center
  }]] 0 1]
  place_pin -pin_name clk -layer M7 -location [list $trunk_x $die_y1] -force_to_die_boundary
  set_io_pin_constraint -pin_names {rst_n tck} \
    -region [format "top:%.2f-%.2f" [expr {$trunk_x - 10}] [expr {$trunk_x + 10}]]

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}
