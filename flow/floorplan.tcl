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

# NARROW OUTLINE
# A die narrower than the base's rows (MACRO_ARRANGEMENT set) keeps the keys and
# probe index in the north and south rows and one narrow column in each row's
# spare: unless the arrangement says otherwise, the rows run from the west edge
# in the base's order with the spare column at the east end. The other seven
# narrow columns stand in the band as a third tier. Every position follows
# from the core and the macro sizes, and the arrangement names where the tier
# stands:
#   east_channel  the tier at the band's east end, one macro channel inside the
#                 east edge, so that the output pins run down that channel
#   east_flush    the tier flush with the east edge; output pins above the tier
#                 reach the band over the macros on M5 to M7
#   open_mouths   each tier column under a row macro, beside a row channel, so
#                 that every channel of the north row runs on through the tier
#   open_channels two facing pairs under the north row's macros between its
#                 key and index channels, which run on into the band free of
#                 tier pins, and a pair that faces across the spare's channel
#                 with one column beside the east key channel
#   key_mouths    both key pairs of each row at the die's edges, the index
#                 pair and the spare between them, three tier pairs between
#                 the key channels of the north row, and the index buffer
#                 against the south row at the east edge
# A tier macro keeps read data at its end toward the band: R0 or MY in the
# north tier, MX or R180 against the south row.
proc narrow_orientation {level facing} {
  if {$level in {north tier}} {
    return [expr {$facing eq "east" ? "MY" : "R0"}]
  }
  return [expr {$facing eq "east" ? "R180" : "MX"}]
}

if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""} {
  set arrangement $::env(MACRO_ARRANGEMENT)
  set key_channel $::env(KEY_CHANNEL)
  set macro_channel $::env(MACRO_CHANNEL)
  set key_width [width_of [lindex $keys 0]]
  set key_height [height_of [lindex $keys 0]]
  set column_width [width_of [lindex $heap 0]]

  # Each placement is {stack x level facing}, with x the stack's west edge.
  set placements {}
  set channel_centers {}
  set row_x [dict create]
  set pair_width [expr {2 * $column_width + $macro_channel}]
  if {$arrangement eq "key_mouths"} {
    # Rows: K0/K1 at the west edge and K2/K3 at the east edge, the index pair
    # beside K0/K1 and the spare column west of K2, turned west to the gap
    # between it and the index pair. The north tier's three pairs stand
    # between the two key channels, centred, so that both key channels of
    # each row open into the band. The seventh column stands against the
    # south row at the east edge, turned west, beside the east key channel.
    set key_pair [expr {2 * $key_width + $key_channel}]
    set spare_columns [dict create north [lrange $heap 2 2] south [lrange $heap 3 3]]
    foreach side {north south} {
      set base [expr {$side eq "north" ? 0 : 4}]
      set x [expr {$core_x0 + $halo}]
      set k0 [lrange $keys $base $base]
      set k1 [lrange $keys [expr {$base + 1}] [expr {$base + 1}]]
      set k2 [lrange $keys [expr {$base + 2}] [expr {$base + 2}]]
      set k3 [lrange $keys [expr {$base + 3}] [expr {$base + 3}]]
      lappend placements [list $k0 $x $side east]
      lappend channel_centers [expr {$x + $key_width + $key_channel / 2.0}]
      lappend placements [list $k1 [expr {$x + $key_width + $key_channel}] $side west]
      set x [expr {$x + $key_pair}]
      lappend placements [list [lrange $index $base [expr {$base + 1}]] $x $side east]
      lappend channel_centers [expr {$x + $column_width + $macro_channel / 2.0}]
      lappend placements [list [lrange $index [expr {$base + 2}] [expr {$base + 3}]] \
        [expr {$x + $column_width + $macro_channel}] $side west]
      set index_end [expr {$x + $pair_width}]
      set east_pair [expr {$core_x1 - $halo - $key_pair}]
      lappend placements [list $k2 $east_pair $side east]
      lappend channel_centers [expr {$east_pair + $key_width + $key_channel / 2.0}]
      lappend placements [list $k3 [expr {$east_pair + $key_width + $key_channel}] $side west]
      set spare_x [expr {$east_pair - $column_width}]
      if {$spare_x - $index_end < 10.0} {
        error [format "floorplan: the row spare leaves %.2f um in front of its column" [expr {$spare_x - $index_end}]]
      }
      lappend placements [list [dict get $spare_columns $side] $spare_x $side west]
    }
    set west_mouth [expr {$core_x0 + $halo + $key_pair - $key_width}]
    set east_mouth [expr {$core_x1 - $halo - $key_pair + $key_width}]
    set tier_width [expr {3 * $pair_width}]
    if {$east_mouth - $west_mouth < $tier_width} {
      error "floorplan: the north tier does not fit between the key channels"
    }
    set x [expr {($west_mouth + $east_mouth - $tier_width) / 2}]
    foreach {left right} [list [lrange $replay 0 0] [lrange $replay 1 1] [lrange $replay 2 2] [lrange $replay 3 3] \
        [lrange $heap 0 0] [lrange $heap 1 1]] {
      lappend placements [list $left $x tier east]
      lappend placements [list $right [expr {$x + $column_width + $macro_channel}] tier west]
      set x [expr {$x + $pair_width}]
    }
    lappend placements [list $index_buffer [expr {$core_x1 - $halo - $column_width}] south_tier west]
  } else {
    # Rows from the west edge in the base's order, the spare column at the
    # east end.
    set rows [dict create]
    dict set rows north [list \
      [list [lrange $keys 0 0] [lrange $keys 1 1] $key_channel] \
      [list [lrange $index 0 1] [lrange $index 2 3] $macro_channel] \
      [list [lrange $keys 2 2] [lrange $keys 3 3] $key_channel]]
    dict set rows south [list \
      [list [lrange $keys 4 4] [lrange $keys 5 5] $key_channel] \
      [list [lrange $index 4 5] [lrange $index 6 7] $macro_channel] \
      [list [lrange $keys 6 6] [lrange $keys 7 7] $key_channel]]
    foreach side {north south} {
      set x [expr {$core_x0 + $halo}]
      foreach pair [dict get $rows $side] {
        lassign $pair left right channel
        lappend placements [list $left $x $side east]
        dict set row_x [lindex $left 0] $x
        set x [expr {$x + [width_of [lindex $left 0]]}]
        lappend channel_centers [expr {$x + $channel / 2.0}]
        set x [expr {$x + $channel}]
        lappend placements [list $right $x $side west]
        dict set row_x [lindex $right 0] $x
        set x [expr {$x + [width_of [lindex $right 0]]}]
      }
      set row_end $x
    }
    set spare_x [expr {$core_x1 - $halo - $column_width}]
    if {$spare_x - $row_end < 10.0} {
      error [format "floorplan: the row spare leaves %.2f um in front of its column" [expr {$spare_x - $row_end}]]
    }

    # The tier's groups, west to east: {pair left right} or {single stack facing}.
    switch -- $arrangement {
      east_channel {
        set spares [list $index_buffer [lrange $heap 3 3]]
        set groups [list [list pair [lrange $replay 0 0] [lrange $replay 1 1]] \
          [list pair [lrange $replay 2 2] [lrange $replay 3 3]] \
          [list pair [lrange $heap 0 0] [lrange $heap 1 1]] \
          [list single [lrange $heap 2 2] east]]
        set tier_x [expr {$core_x1 - $halo - $macro_channel - 3 * $pair_width - $column_width}]
      }
      east_flush {
        set spares [list $index_buffer [lrange $heap 3 3]]
        set groups [list [list single [lrange $heap 2 2] west] \
          [list pair [lrange $replay 0 0] [lrange $replay 1 1]] \
          [list pair [lrange $replay 2 2] [lrange $replay 3 3]] \
          [list pair [lrange $heap 0 0] [lrange $heap 1 1]]]
        set tier_x [expr {$core_x1 - $halo - 3 * $pair_width - $column_width}]
      }
      open_mouths {
        set spares [list $index_buffer [lrange $replay 3 3]]
        set groups {}
      }
      open_channels {
        set spares [list $index_buffer [lrange $heap 3 3]]
        set groups {}
      }
      default {
        error "floorplan: unknown macro arrangement $arrangement"
      }
    }
    lappend placements [list [lindex $spares 0] $spare_x north west]
    lappend placements [list [lindex $spares 1] $spare_x south west]
    if {$arrangement eq "open_mouths"} {
      # Beside the key channels K0/K1 and K2/K3, the index channel and the
      # north spare, each column under the row macro whose channel it faces.
      set k0 [dict get $row_x [lindex $keys 0]]
      set k1 [dict get $row_x [lindex $keys 1]]
      set k2 [dict get $row_x [lindex $keys 2]]
      set k3 [dict get $row_x [lindex $keys 3]]
      set i2 [dict get $row_x [lindex $index 2]]
      lappend placements \
        [list [lrange $replay 0 0] [expr {$k0 + $key_width - $column_width}] tier east] \
        [list [lrange $replay 1 1] $k1 tier west] \
        [list [lrange $replay 2 2] $i2 tier west] \
        [list [lrange $heap 0 0] [expr {$k2 + $key_width - $column_width}] tier east] \
        [list [lrange $heap 1 1] $k3 tier west] \
        [list [lrange $heap 2 2] [expr {$k3 + $column_width}] tier east] \
        [list [lrange $heap 3 3] $spare_x tier west]
    } elseif {$arrangement eq "open_channels"} {
      # The pairs stand centred between the channels: under K1 and the first
      # index stack, and under the second index stack and K2.
      set k1 [dict get $row_x [lindex $keys 1]]
      set i0 [dict get $row_x [lindex $index 0]]
      set i2 [dict get $row_x [lindex $index 2]]
      set k2 [dict get $row_x [lindex $keys 2]]
      set k3 [dict get $row_x [lindex $keys 3]]
      set first [expr {$k1 + ($i0 + $column_width - $k1 - $pair_width) / 2}]
      set second [expr {$i2 + ($k2 + $key_width - $i2 - $pair_width) / 2}]
      lappend placements \
        [list [lrange $replay 0 0] $first tier east] \
        [list [lrange $replay 1 1] [expr {$first + $column_width + $macro_channel}] tier west] \
        [list [lrange $replay 2 2] $second tier east] \
        [list [lrange $replay 3 3] [expr {$second + $column_width + $macro_channel}] tier west] \
        [list [lrange $heap 2 2] $k3 tier west] \
        [list [lrange $heap 0 0] [expr {$k3 + $column_width}] tier east] \
        [list [lrange $heap 1 1] $spare_x tier west]
    } else {
      set x $tier_x
      foreach group $groups {
        if {[lindex $group 0] eq "pair"} {
          lappend placements [list [lindex $group 1] $x tier east]
          set x [expr {$x + $column_width + $macro_channel}]
          lappend placements [list [lindex $group 2] $x tier west]
        } else {
          lappend placements [list [lindex $group 1] $x tier [lindex $group 2]]
        }
        set x [expr {$x + $column_width}]
      }
    }

  }

  # The tier's top stands two halos below the lowest macro of the north row,
  # an index stack with its gap, and a corridor (TIER_CORRIDOR, um) lower
  # still, where the wires of the row channels that the tier closes can turn;
  # a south tier's bottom stands two halos above the south row.
  set corridor 0.0
  if {[info exists ::env(TIER_CORRIDOR)] && $::env(TIER_CORRIDOR) ne ""} {
    set corridor $::env(TIER_CORRIDOR)
  }
  set north_y [expr {$core_y1 - $key_height}]
  set tier_y [expr {$north_y - $::env(MACRO_STACK_GAP) - 2 * $halo - $corridor - $key_height}]
  set south_tier_y [expr {$core_y0 + $key_height + $::env(MACRO_STACK_GAP) + 2 * $halo}]
  set placed 0
  foreach placement $placements {
    lassign $placement stack x level facing
    set orientation [narrow_orientation $level $facing]
    switch -- $level {
      north {place_stack $stack $x $north_y $orientation down}
      south {place_stack $stack $x $core_y0 $orientation up}
      tier {place_stack $stack $x $tier_y $orientation down}
      south_tier {place_stack $stack $x $south_tier_y $orientation up}
    }
    incr placed [llength $stack]
  }
  if {$placed != 26} {
    error "floorplan: $arrangement placed $placed macros, not 26"
  }
  set band_y0 [expr {$core_y0 + $key_height}]
  set band_y1 [expr {$core_y1 - $key_height}]
  puts [format "Floorplan: %s, tier from %.2f um, top %.2f um" $arrangement \
    [tcl::mathfunc::min {*}[lmap p $placements {expr {[lindex $p 2] eq "tier" ? [lindex $p 1] : 1e9}}]] \
    [expr {$tier_y + $key_height}]]
} else {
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

# Both grades take every signal pin from flow/pins.tcl (PIN_PLACEMENT), so
# that either drops into the same slot; pins placed so stay where they are in
# the later pin placement of the flow. The derivative places its own.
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
