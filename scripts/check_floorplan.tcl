set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
set layout build/flow/results/asap7/stavanger_dict/base/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}
read_def $layout

set config_file flow/config.mk
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

set failures 0
proc miss {text} {
  upvar #0 failures failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > 1.3} {
  miss [format "aspect %.3f over 1.3" $aspect]
} else {
  pass [format "aspect %.3f" $aspect]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "die origin is not the block origin (a VSS bump site)"
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
if {$die_area > 91500} {
  miss [format "die area %.0f um2 over 91,500 um2" $die_area]
} else {
  pass [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
}

# The derivative for a narrow slot (OUTLINE=narrow) stands at a 300 um pitch
# with at least 30 um between slices, and is taller than wide.
set narrow [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "narrow"}]
if {$narrow} {
  if {$die_width > 270} {
    miss [format "die width %.2f um over 270 um" $die_width]
  } elseif {$die_height <= $die_width} {
    miss [format "die %.2f um high at %.2f um wide is not taller than wide" $die_height $die_width]
  } elseif {$die_height / $die_width > 1.3} {
    miss [format "die aspect %.3f over 1.3" [expr {$die_height / $die_width}]]
  } else {
    pass [format "narrow slot: die width %.2f um, aspect %.3f, taller than wide" $die_width \
      [expr {$die_height / $die_width}]]
  }
}

# UTILIZATION
# Buffers and resized cells added by placement count, so a placed design may
# lie a few points above the floorplan's 63%.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / ($core_width * $core_height)}]
set target [dict get $settings CORE_TARGET_UTILIZATION]
if {abs($utilization - $target) > 5} {
  miss [format "utilization %.1f%%, target %s%% within 5 points" $utilization $target]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# MACROS
# Orientation by row: north rows keep read data low (R0, MY), south rows high
# (MX, R180), and macros in the band turn their pins west (R0, MX). In the
# narrow outline band macros stand in facing pairs, and those in the band's
# upper half keep read data low (R0, MY), those in its lower half high (MX,
# R180).
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
if {[llength $macros] != 26} {
  miss "[llength $macros] macros, expected 26"
}
set macro_failures $failures
set north_row_bottom [$die yMax]
set south_row_top [$die yMin]
# The rows are the tall macros that stand at the core's top and bottom edge.
set row_margin [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box getDY]] >= 80} {
    if {[$core yMax] - [$box yMax] < $row_margin} {
      set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
    } elseif {[$box yMin] - [$core yMin] < $row_margin} {
      set south_row_top [expr {max($south_row_top, [$box yMax])}]
    }
  }
}
# A stack of two short macros stands a gap taller than the row, and the macro
# placer snaps that gap up to its grid, so 0.1 um more is allowed.
set stack_gap [expr {round(([dict get $settings MACRO_STACK_GAP] + 0.1) * $dbu)}]
set north_row_bottom [expr {$north_row_bottom - $stack_gap}]
set south_row_top [expr {$south_row_top + $stack_gap}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[$box yMin] >= $north_row_bottom} {
    set allowed {R0 MY}
  } elseif {[$box yMax] <= $south_row_top} {
    set allowed {MX R180}
  } elseif {$narrow} {
    set allowed [expr {[$box yMin] + [$box yMax] > $north_row_bottom + $south_row_top ? {R0 MY} : {MX R180}}]
  } else {
    set allowed {R0 MX}
  }
  if {$orientation ni $allowed} {
    miss "$name is $orientation, expected one of $allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  set keep_out [$inst getHalo]
  if {$keep_out eq "NULL" || [um [$keep_out xMin]] < $halo || [um [$keep_out yMin]] < $halo ||
      [um [$keep_out xMax]] < $halo || [um [$keep_out yMax]] < $halo} {
    miss "$name has no halo of $halo um"
  }

  # The pin edge must face open space, never another macro.
  set pins_west [expr {$orientation in {R0 MX}}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_west} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && [um $gap] < 10} {
      miss "$name faces [$other getName] [format %.1f [um $gap]] um away across its pins"
    }
  }
}
set keep_out_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
        [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
      incr keep_out_cells
      break
    }
  }
}
if {$keep_out_cells > 0} {
  miss "$keep_out_cells cells inside macro halos"
} elseif {$failures == $macro_failures} {
  pass "[llength $macros] macros, orientations, pin edges and halos"
}

# PINS
set sides [dict create]
foreach {pattern side} {s_axis_* west m_axis_* east scan_* south test_mode south
    tms south tdi south tdo south trst_n south clk north rst_n north tck north} {
  dict set sides $pattern $side
}
set pin_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7}} {
        miss "pin $name on $layer"
        incr pin_misses
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {$side ne $expected} {
        miss "pin $name on the $side side, expected $expected"
        incr pin_misses
      }
    }
  }
}
if {$pin_misses == 0} {
  pass "pin sides and layers"
}

# ROUTING LAYERS
set top_signal [dict get $settings MAX_ROUTING_LAYER]
if {$top_signal ni {M5 M6 M7}} {
  miss "signals may reach $top_signal"
}
# The database's wires are read from the DEF text, whose NETS section holds
# signal routing alone (supplies are in SPECIALNETS).
set high_wires 0
set file [open $layout]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
if {$start >= 0} {
  set section [string range $text $start [string first "\nEND NETS" $text $start]]
  set high_wires [regexp -all {(?:ROUTED|FIXED|COVER|NEW) M[89]\M} $section]
  unset section
}
unset text
if {$high_wires > 0} {
  miss "$high_wires signal wire segments routed on M8 or M9"
} else {
  pass "signals on M1 to $top_signal"
}

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN, across lockup latches and
# the buffers and inverters that repair adds (clock inverters among them), to
# scan_out. A design before global placement is not stitched yet, which is only
# reported.
proc next_stage {net chain} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list lockup $inst]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set lengths {}
set lockups 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "no net on scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    lassign [next_stage $net $chain] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      incr lockups
      set net [[$object findITerm Q] getNet]
    } else {
      set ended [expr {$kind eq "port"}]
      break
    }
    if {$net eq "NULL" || $length > 1000000} break
  }
  if {$length > 0 && !$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all -not -exact $lengths 0]]
if {$stitched == 0} {
  puts "note scan chains not stitched yet"
} elseif {$stitched != 16} {
  miss "$stitched chains stitched, expected 16"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 0.01 * $longest} {
    miss "chains of $shortest to $longest flops, over 1% apart"
  } else {
    pass "16 chains of $shortest to $longest flops, $lockups lockup latches"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
