set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set max_insertion 380.0
set min_advance 20.0

set layout build/flow/results/asap7/stavanger_dict/base/6_final.def
if {[info exists ::env(CLOCK_DEF)]} {
  set layout $::env(CLOCK_DEF)
}
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# LIBRARIES AND LAYOUT
# One corner a session (slow or fast), so that every arrival is that corner's.
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
puts "clock report: layout read at [clock seconds]"

# PARASITICS
# Extracted from the routed wires when the layout has them, else estimated
# from placement (clock wires on M5).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/stavanger_dict.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Latest arrival of the rising clk edge at every clock pin that clk reaches,
# by instance name (the TAP registers on tck are left out).
proc clock_arrivals {} {
  set result [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    dict set result [get_full_name [get_cells -of_objects $pin]] $arrival
  }
  return $result
}

# The timer's name of a database instance, without the escapes of the DEF.
proc timer_name {inst} {
  string map {\\[ [ \\] ]} [$inst getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_registers {macro} {
  set registers [dict create]
  set seen [dict create]
  set frontier {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
      lappend frontier [$term getNet]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
    set frontier $next
  }
  dict values $registers
}

set failures 0
proc miss {text} {
  upvar #0 failures failures
  puts "FAIL $text"
  incr failures
}

puts "clock report: timing ready at [clock seconds]"

# SINKS
set block [ord::get_db_block]
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}

# INSERTION AND SKEW
set clock_pins [clock_arrivals]
set arrivals [dict create]
set latest ""
set earliest ""
set count 0
foreach register $registers {
  set name [timer_name $register]
  if {![dict exists $clock_pins $name]} {
    continue
  }
  set arrival [dict get $clock_pins $name]
  dict set arrivals [$register getName] $arrival
  incr count
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
set macro_latest ""
foreach macro $macros {
  set name [timer_name $macro]
  if {![dict exists $clock_pins $name]} {
    miss "$mode $tag: macro [$macro getName] has no clk arrival"
    continue
  }
  set arrival [dict get $clock_pins $name]
  dict set arrivals [$macro getName] $arrival
  if {$macro_latest eq "" || $arrival > $macro_latest} {
    set macro_latest $arrival
  }
}
puts [format "%s %s: %d registers from %.1f to %.1f ps (skew %.1f ps), macro clock pins up to %s ps" \
  $mode $tag $count $earliest $latest [expr {$latest - $earliest}] $macro_latest]
if {$latest > $max_insertion} {
  miss [format "%s %s: register insertion %.1f ps over %.0f ps" $mode $tag $latest $max_insertion]
}
if {$macro_latest ne "" && $macro_latest > $max_insertion} {
  miss [format "%s %s: macro insertion %.1f ps over %.0f ps" $mode $tag $macro_latest $max_insertion]
}

# MACRO LEAD AT FF
# The macro clock must reach the macro before the clock of every register that
# drives its inputs. The lead is the earliest of those registers' arrivals less
# the macro's own, both the latest arrival of the rising edge. A macro whose
# clock comes later lags, which fails at once. A lead under 20 ps is noted
# only: the advance is a means, and such a macro's input hold at FF is judged by
# sign-off and listed in the specification.
#
# Hold buffers are the cells that hold repair put into the macro's input cone,
# from its data, address and enable pins back to the registers that drive
# them. Repair names each of them hold<N>. Buffers of design and setup repair
# in the same cone are counted apart, since they carry no hold delay by intent.
proc input_buffers {macro} {
  set hold [dict create]
  set other [dict create]
  set seen [dict create]
  set frontier {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
      lappend frontier [$term getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {[string match hold* [$inst getName]]} {
        dict set hold [$inst getName] 1
      } elseif {[regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]} {
        dict set other [$inst getName] 1
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
    set frontier $next
  }
  list [dict size $hold] [dict size $other]
}

set least_lead ""
set lagging 0
set total_buffers 0
set total_other 0
set rows 0
if {$corner eq "fast"} {
  puts [format "%s FF: %-60s %8s %10s %7s %7s %7s" $mode macro clock registers lead hold other]
}
foreach macro [expr {$corner eq "fast" ? $macros : {}}] {
  set name [timer_name $macro]
  if {![dict exists $arrivals [$macro getName]]} {
    continue
  }
  set macro_arrival [dict get $arrivals [$macro getName]]
  set earliest ""
  foreach register [input_registers $macro] {
    if {[dict exists $arrivals [$register getName]]} {
      set arrival [dict get $arrivals [$register getName]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    miss "$mode FF: macro $name has no clocked input registers"
    continue
  }
  set lead [expr {$earliest - $macro_arrival}]
  lassign [input_buffers $macro] buffers others
  incr total_buffers $buffers
  incr total_other $others
  incr rows
  puts [format "%s FF: %-60s %8.1f %10.1f %7.1f %7d %7d" $mode $name $macro_arrival $earliest $lead $buffers $others]
  if {$lead < 0} {
    miss [format "%s FF: macro %s lags its input registers by %.1f ps" $mode $name [expr {-$lead}]]
    incr lagging
  } elseif {$lead < $min_advance} {
    puts [format "note %s FF: macro %s leads its input registers by %.1f ps, under %.0f ps; its input hold rests on repair buffers" \
      $mode $name $lead $min_advance]
  }
  if {$least_lead eq "" || $lead < $least_lead} {
    set least_lead $lead
  }
}
if {$corner eq "fast"} {
  if {$rows == 0 || $rows != [llength $macros]} {
    miss "$mode FF: lead measured at $rows of [llength $macros] macros"
  } else {
    puts [format "%s FF: least macro lead %.1f ps, %d macros lag, %d hold buffers and %d other buffers in the macro input cones" \
      $mode $least_lead $lagging $total_buffers $total_other]
  }
}

if {$failures > 0} {
  puts "clock report: $failures misses"
  exit 1
}
puts "clock report: pass"
exit 0
