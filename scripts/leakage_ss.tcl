set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

set run build/signoff/full
if {[info exists ::env(LEAKAGE_RUN)]} {
  set run $::env(LEAKAGE_RUN)
}
set layout $run/layout/final.odb
if {![file readable $layout]} {
  error "leakage ss: cannot read $layout"
}

# LIBRARIES AND LAYOUT
# The run's own copy of a register library is read wherever it holds one,
# as sign-off's timing does.
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    set library $platform/lib/NLDM/asap7sc7p5t_$group
    if {[file readable $run/liberty$library]} {
      set library $run/liberty$library
    }
    if {![file readable $library]} {
      error "leakage ss: cannot read $library"
    }
    read_liberty $library
  }
}
foreach macro $macro_names {
  set library $platform/lib/NLDM/$macro.lib
  if {![file readable $library]} {
    error "leakage ss: cannot read $library"
  }
  read_liberty $library
}
read_db $layout

# LEAKAGE BY THRESHOLD VOLTAGE
# No clock or activity is set. The libraries give leakage per input state,
# and the timer weights each state by its probability, propagated from a
# duty of 0.5 at every input, so the figure is an average over states.
set scene [sta::cmd_scene]
set groups {LVT RVT SLVT macro}
foreach group $groups {
  dict set cells $group 0
  dict set leakage $group 0.0
}
set physical [dict create]
set flavours [dict create L LVT R RVT SL SLVT]
set core_counts [dict create LVT 0 RVT 0 SLVT 0]
set other_types [dict create]
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$inst liberty_cell] eq "NULL"} {
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      dict incr physical $type
      continue
    }
    error "leakage ss: no SS library for $name"
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    set group [dict get $flavours $flavour]
    if {$type eq "CORE"} {
      dict incr core_counts $group
    } else {
      dict incr other_types $type
    }
  } else {
    error "leakage ss: $name has no threshold voltage suffix"
  }
  dict incr cells $group
  dict set leakage $group [expr {[dict get $leakage $group] + [lindex [sta::instance_power $inst $scene] 2]}]
}

set standard_cells [expr {[dict get $cells LVT] + [dict get $cells RVT] + [dict get $cells SLVT]}]
if {$standard_cells == 0} {
  error "leakage ss: no standard cells in $layout"
}

# REPORT
set total_cells [expr {$standard_cells + [dict get $cells macro]}]
set total_leakage 0.0
foreach group $groups {
  set total_leakage [expr {$total_leakage + [dict get $leakage $group]}]
}
set standard_leakage [expr {$total_leakage - [dict get $leakage macro]}]
puts "leakage ss: $run"
puts [format "%-8s %8s %12s %7s %10s" group cells leakage_uW share mean_nW]
foreach group $groups {
  set count [dict get $cells $group]
  set power [dict get $leakage $group]
  set mean [expr {$count > 0 ? 1e9 * $power / $count : 0.0}]
  puts [format "%-8s %8d %12.1f %6.1f%% %10.2f" $group $count [expr {1e6 * $power}] \
    [expr {100.0 * $power / $total_leakage}] $mean]
}
puts [format "%-8s %8d %12.1f %6.1f%% %10.2f" standard $standard_cells [expr {1e6 * $standard_leakage}] \
  [expr {100.0 * $standard_leakage / $total_leakage}] [expr {1e9 * $standard_leakage / $standard_cells}]]
puts [format "%-8s %8d %12.1f %6.1f%%" total $total_cells [expr {1e6 * $total_leakage}] 100.0]
set physical_text [lmap {type count} $physical {format "%s %d" $type $count}]
puts "physical cells without a library cell, left out: [join $physical_text {, }]"

# Tie cells leak and are counted above, but the share counts LEF class CORE only.
set core_total [expr {[dict get $core_counts LVT] + [dict get $core_counts RVT] + [dict get $core_counts SLVT]}]
set other_text [lmap {type count} $other_types {format "%s %d" $type $count}]
if {[llength $other_text] == 0} {
  set other_text none
}
puts [format "SLVT share %.1f%% (%d SLVT of %d CORE cells, without %s)" \
  [expr {100.0 * [dict get $core_counts SLVT] / $core_total}] [dict get $core_counts SLVT] $core_total \
  [join $other_text {, }]]

# AGREEMENT WITH REPORT_POWER
# The timer adds up its totals in single precision, so they differ from the
# sum above in the fifth digit.
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set reported ""
foreach line [split $text \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> reported]} {
    break
  }
}
if {![string is double -strict $reported] || $reported <= 0.0} {
  puts $text
  error "leakage ss: no leakage total in report_power"
}
set difference [expr {100.0 * ($total_leakage - $reported) / $reported}]
puts [format "report_power leakage %.1f uW, sum of instances %.1f uW, difference %+.4f%%" \
  [expr {1e6 * $reported}] [expr {1e6 * $total_leakage}] $difference]
if {abs($difference) > 0.1} {
  error "leakage ss: sum of instances differs from report_power by more than 0.1%"
}
