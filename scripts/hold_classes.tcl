set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

set run build/signoff/full
if {[info exists ::env(HOLD_RUN)]} {
  set run $::env(HOLD_RUN)
}
set corner SS
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
}
if {$corner ni {SS FF}} {
  error "hold classes: corner $corner is neither SS nor FF"
}
if {![info exists ::env(HOLD_TABLE)] || $::env(HOLD_TABLE) eq ""} {
  error "hold classes: HOLD_TABLE must name the chain table to write"
}
# The sign-off run's database may come from another database schema than the
# layout tool reads; HOLD_LAYOUT then names the flow's routed database of the
# same layout.
set layout $run/layout/final.odb
if {[info exists ::env(HOLD_LAYOUT)] && $::env(HOLD_LAYOUT) ne ""} {
  set layout $::env(HOLD_LAYOUT)
}
set parasitics $run/parasitics/$corner.spef
foreach file [list $layout $parasitics] {
  if {![file readable $file]} {
    error "hold classes: cannot read $file"
  }
}

# LIBRARIES AND LAYOUT
# Sign-off times with its own copy of the register libraries, whose clock
# gate arcs lack the when conditions, and in mode shift the clock arrivals
# differ without it. That copy is read wherever the run holds one.
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    set library $platform/lib/NLDM/asap7sc7p5t_$group
    if {[file readable $run/liberty$library]} {
      set library $run/liberty$library
    }
    read_liberty $library
  }
}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $layout
puts "hold classes: layout read at [clock seconds]"

# CONSTRAINTS AND PARASITICS
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up as they are read, so the parasitics go in
# first. They are read again afterwards, because the timer keeps each net's
# reduced model from the first read and a later set_load would not reach it.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {[llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  } elseif {$divider eq "/"} {
    read_spef $file
  } else {
    error "hold classes: $file has the divider $divider and this timer reads only /"
  }
}
read_parasitics $parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/stavanger_dict.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $parasitics
puts "hold classes: timing ready at [clock seconds]"

# NETLIST WALKS
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }
  return $loads
}

proc is_port {term} {
  string match *dbBTerm* $term
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc master_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^DLL} $name]} {
    return latch
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return register
  }
  return logic
}

# The timer's name of a database instance, without the escapes of the DEF.
proc unescaped {name} {
  string map {\\[ [ \\] ]} $name
}
proc timer_name {inst} {
  unescaped [$inst getName]
}

proc timer_pin {term} {
  if {[is_port $term]} {
    return [sta::find_pin [$term getName]]
  }
  sta::find_pin "[timer_name [$term getInst]]/[[$term getMTerm] getName]"
}

# Forward from the chain's loads through logic to register, latch, gate and
# macro pins and output ports. Hold buffers of later chains count as logic.
# The walk stops after a set number of nets to keep scan enable and reset
# trees from taking the whole run; such chains are marked as cut.
set net_cap 4000
proc endpoints {terms} {
  upvar #0 net_cap net_cap
  set found {}
  set seen [dict create]
  set cut 0
  while {[llength $terms] > 0} {
    set next {}
    foreach term $terms {
      if {[is_port $term]} {
        lappend found [list port [$term getName]]
        continue
      }
      set inst [$term getInst]
      set kind [master_kind $inst]
      set pin [[$term getMTerm] getName]
      if {$kind ne "logic"} {
        lappend found [list $kind [[$inst getMaster] getName] [$inst getName] $pin]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        if {[dict exists $seen [$net getId]]} {
          continue
        }
        dict set seen [$net getId] 1
        if {[dict size $seen] > $net_cap} {
          set cut 1
          break
        }
        lappend next {*}[loads_of $net]
      }
    }
    if {$cut} {
      break
    }
    set terms $next
  }
  list $found $cut
}

# Backward from the chain's input net to registers, latches and input ports.
proc startpoints {net} {
  upvar #0 net_cap net_cap
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]] || [dict size $seen] > $net_cap} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      if {[is_port $driver]} {
        lappend found [list port [$driver getName]]
        continue
      }
      set inst [$driver getInst]
      set kind [master_kind $inst]
      if {$kind ne "logic"} {
        lappend found [list $kind [$inst getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# HOLD CHAINS
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  error "hold classes: no hold buffers in $layout"
}

set heads {}
foreach hold $holds {
  set driver [driver_of [[$hold findITerm A] getNet]]
  if {$driver eq "" || [is_port $driver] || ![is_hold [$driver getInst]]} {
    lappend heads $hold
  }
}

proc pin_group {master pin} {
  if {[regexp {^(addr_in|wd_in)} $pin group]} {
    return $group
  }
  if {[regexp {^(ce_in|we_in)} $pin]} {
    return ce_in/we_in
  }
  return other
}

proc classify {starts ends} {
  set ports [lmap start $starts { if {[lindex $start 0] ne "port"} continue; lindex $start 1 }]
  foreach port $ports {
    if {[regexp {^(s_axis_|m_axis_tready)} $port]} {
      return "stream input ports"
    }
  }
  foreach port $ports {
    if {[regexp {^(scan_in|scan_en$|test_mode$|tdi$|tms$|trst_n$)} $port]} {
      return "test input ports"
    }
  }
  if {[llength $ports] > 0} {
    return "input port [lindex $ports 0]"
  }
  set registers [lmap start $starts { if {[lindex $start 0] eq "port"} continue; lindex $start 1 }]
  set bist [llength [lsearch -all -glob $registers u_mbist.*]]
  set launch [expr {$bist == 0 ? "mission" : ($bist == [llength $registers] ? "BIST" : "BIST and mission")}]
  set macro_pins [dict create]
  foreach end $ends {
    if {[lindex $end 0] eq "macro"} {
      dict incr macro_pins "[lindex $end 1] [pin_group [lindex $end 1] [lindex $end 3]]"
    }
  }
  if {[dict size $macro_pins] > 0} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $macro_pins] 0]
    return "$best, $launch"
  }
  set kinds [lmap end $ends { list [lindex $end 0] [lindex $end end] }]
  if {[lsearch -index 0 $kinds latch] >= 0} {
    return "lockup latches"
  }
  if {[lsearch -exact $kinds {register SI}] >= 0} {
    return "scan paths (SI)"
  }
  if {[lsearch -exact $kinds {register D}] >= 0} {
    return "register to register (D)"
  }
  set kinds [lsort -unique [lmap end $ends { expr {[lindex $end 0] eq "port" ? "output port" : "[lindex $end 0] [lindex $end 3]"} }]]
  return "other ([join $kinds {, }])"
}

# Added delay of one chain: from the head's input pin to the latest load of
# each buffer, late arrivals, rise and fall apart, and the larger of the two.
proc chain_delay {members} {
  set total {rise 0.0 fall 0.0}
  foreach member $members {
    foreach edge {rise fall} {
      set start [get_property [timer_pin [$member findITerm A]] arrival_max_$edge]
      set latest ""
      foreach load [loads_of [[$member findITerm Y] getNet]] {
        set arrival [get_property [timer_pin $load] arrival_max_$edge]
        if {$arrival eq "" || abs($arrival) > 1e9} {
          continue
        }
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      if {$start eq "" || abs($start) > 1e9 || $latest eq ""} {
        return ""
      }
      dict set total $edge [expr {[dict get $total $edge] + $latest - $start}]
    }
  }
  expr {max([dict get $total rise], [dict get $total fall])}
}

# Worst setup slack over a chain's endpoints, so that the delay a chain adds
# to a stream input path is read against that path's budget. The slack is
# the timer's at this corner; at FF it is only reported.
proc setup_slack {ends} {
  set worst ""
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      set pin [sta::find_pin [lindex $end 1]]
    } else {
      set pin [sta::find_pin "[unescaped [lindex $end end-1]]/[lindex $end end]"]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      error "hold classes: no timer pin for endpoint $end"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e9} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set table [open $::env(HOLD_TABLE) w]
puts $table [join {head buffers class delay_ps setup_ps cut mixed startpoints endpoints} \t]
set buffer_total 0
set untimed 0
set stats [dict create]
foreach head $heads {
  set members [list $head]
  set loads {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    foreach load [loads_of [[[lindex $members $index] findITerm Y] getNet]] {
      if {![is_port $load] && [is_hold [$load getInst]] && [[$load getMTerm] getName] eq "A"} {
        lappend members [$load getInst]
      } else {
        lappend loads $load
      }
    }
  }
  lassign [endpoints $loads] ends cut
  set starts [startpoints [[$head findITerm A] getNet]]
  set class [classify $starts $ends]
  set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  set mixed [expr {[llength $kinds] > 1}]
  set delay [chain_delay $members]
  set setup [setup_slack $ends]
  if {$delay eq ""} {
    incr untimed
  }
  set count [llength $members]
  incr buffer_total $count
  dict update stats $class entry {
    if {![info exists entry]} {
      set entry {buffers 0 chains 0 timed 0 sum 0.0 max 0.0 mixed 0 cut 0 setup ""}
    }
    dict incr entry buffers $count
    dict incr entry chains
    dict incr entry mixed $mixed
    dict incr entry cut $cut
    if {$setup ne "" && ([dict get $entry setup] eq "" || $setup < [dict get $entry setup])} {
      dict set entry setup $setup
    }
    if {$delay ne ""} {
      dict incr entry timed
      dict set entry sum [expr {[dict get $entry sum] + $delay}]
      dict set entry max [expr {max([dict get $entry max], $delay)}]
    }
  }
  set start_names [lsort -unique [lmap start $starts { regsub -all {\[[0-9]+\]} [lindex $start 1] {[]} }]]
  set end_names [lsort -unique [lmap end $ends { regsub -all {\[[0-9]+\]} "[lindex $end end-1]/[lindex $end end]" {[]} }]]
  puts $table [join [list [$head getName] $count $class [expr {$delay eq "" ? "untimed" : [format %.1f $delay]}] \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] $cut $mixed [join [lrange $start_names 0 5] " "] [join [lrange $end_names 0 5] " "]] \t]
}
close $table

# SUMMARY
puts [format "hold classes %s: %d hold buffers in %d chains" $corner $buffer_total [llength $heads]]
puts [format "%-48s %7s %6s %7s %9s %9s %6s %4s %9s" class buffers chains untimed mean_ps max_ps mixed cut setup_ps]
foreach class [lsort [dict keys $stats]] {
  set entry [dict get $stats $class]
  set timed [dict get $entry timed]
  set mean [expr {$timed ? [format %.1f [expr {[dict get $entry sum] / $timed}]] : "-"}]
  set max [expr {$timed ? [format %.1f [dict get $entry max]] : "-"}]
  set setup [dict get $entry setup]
  puts [format "%-48s %7d %6d %7d %9s %9s %6d %4d %9s" $class [dict get $entry buffers] [dict get $entry chains] \
    [expr {[dict get $entry chains] - $timed}] $mean $max [dict get $entry mixed] [dict get $entry cut] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
}
if {$buffer_total != [llength $holds]} {
  error "hold classes: chains hold $buffer_total buffers, the layout [llength $holds]"
}
# A chain on a pin that the mode holds constant (scan_en in func) has no
# arrival. It is counted as untimed, and only a run with no timed chain fails.
if {$untimed == [llength $heads]} {
  error "hold classes: no chain has arrivals"
}
puts "hold classes: $untimed chains untimed in mode func"

# BUFFERS AT MACRO INPUTS
# The clock report's count: every BUF* and HB* cell in series on a macro's
# input nets, counted once per macro, here split by instance name.
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffers [dict create]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "" || [is_port $driver]} {
        break
      }
      set buffer [$driver getInst]
      if {![regexp {^(BUFx|HB[0-9])} [[$buffer getMaster] getName]]} {
        break
      }
      dict set buffers [$buffer getName] 1
      set net [[$buffer findITerm A] getNet]
    }
  }
  foreach name [dict keys $buffers] {
    regsub {_?[0-9]+_?$} $name {} prefix
    if {$prefix eq ""} {
      set prefix "synthesis (_N_)"
    }
    dict incr by_name $prefix
  }
}
set macro_total [tcl::mathop::+ 0 {*}[dict values $by_name]]
puts "hold classes: $macro_total buffers at macro inputs by name: [join [lmap {name count} $by_name { list $name $count }] {, }]"
