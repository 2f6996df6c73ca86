# FLOORPLAN STUDY FIGURES
# On a placed or clock-tree DEF (STUDY_DEF), with wires estimated from the
# placement, or on a routed DEF with its extraction (STUDY_SPEF): setup at SS in func, with the worst endpoints and the units that
# they start in, and the wire length of the read-data and stream buses. A bus
# path runs from a macro's output pin (or a stream input port) through buffers
# and inverters to the first register, or back from a stream output port to
# the register that drives it; its length is the sum of the half-perimeters of
# its nets. Any missing input fails the script.
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
if {![info exists ::env(STUDY_DEF)] || ![file readable $::env(STUDY_DEF)]} {
  error "study metrics: STUDY_DEF names no readable DEF"
}
set layout $::env(STUDY_DEF)

foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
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

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/stavanger_dict.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
  if {![file readable $::env(STUDY_SPEF)]} {
    error "study metrics: cannot read $::env(STUDY_SPEF)"
  }
  read_spef $::env(STUDY_SPEF)
} else {
  estimate_parasitics -placement
}

# SETUP AT SS
set worst [sta::worst_slack -max]
puts [format "study setup: worst %.1f ps, TNS %.1f ps" [expr {$worst * 1.0}] [expr {[sta::total_negative_slack -max] * 1.0}]]
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set unit [join [lrange [split $start .] 0 1] .]
  dict lappend units $unit $slack
  if {[incr shown] <= 10} {
    puts [format "study path: %.1f ps %s -> %s" $slack $start $end]
  }
}
dict for {unit slacks} $units {
  if {[tcl::mathfunc::min {*}$slacks] > 100} continue
  puts [format "study start unit: %-40s %4d of the 200 worst ends, worst %.1f ps" $unit [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks]]
}

# BUS LENGTHS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc hpwl {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc passes {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
# Forward from a net to the nearest registers: the longest chain of nets.
proc forward_length {net depth} {
  set length [hpwl $net]
  if {$depth > 12} {
    return $length
  }
  set further 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![passes $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set further [expr {max($further, [forward_length [$output getNet] [expr {$depth + 1}]])}]
      }
    }
  }
  expr {$length + $further}
}
proc backward_length {net depth} {
  set length [hpwl $net]
  if {$depth > 12} {
    return $length
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![passes $inst]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [expr {$length + [backward_length [$input getNet] [expr {$depth + 1}]]}]
      }
    }
  }
  return $length
}
set classes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_names} continue
  set name [$inst getName]
  if {$master eq "fakeram7_256x256"} {
    set class "key read data"
  } elseif {[string match u_probe* $name]} {
    set class "probe index read data"
  } elseif {[string match *heap* $name]} {
    set class "heap read data"
  } elseif {[string match *replay* $name]} {
    set class "replay read data"
  } else {
    set class "index buffer read data"
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      dict lappend classes $class [forward_length [$term getNet] 0]
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match s_axis_* [$bterm getName]]} {
    dict lappend classes "stream input" [forward_length $net 0]
  } elseif {[string match m_axis_* [$bterm getName]]} {
    dict lappend classes "stream output" [backward_length $net 0]
  }
}
dict for {class lengths} $classes {
  set total [tcl::mathfunc::double [expr [join $lengths +]]]
  puts [format "study bus: %-24s %5d paths, mean %6.1f um, longest %6.1f um, total %8.0f um" $class \
    [llength $lengths] [expr {$total / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths] $total]
}
puts "study metrics: done"
