set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

set run build/signoff/full
if {[info exists ::env(SETUP_RUN)]} {
  set run $::env(SETUP_RUN)
}
set synthesized build/synth/stavanger_dict.v
if {[info exists ::env(SETUP_SYNTH)]} {
  set synthesized $::env(SETUP_SYNTH)
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func bist tap capture shift}} {
  error "setup classes: SIGNOFF_MODE must be one of func, bist, tap, capture, shift"
}
set mode $::env(SIGNOFF_MODE)
set layout $run/layout/final.odb
set parasitics $run/parasitics/SS.spef
foreach file [list $layout $parasitics $synthesized constraints/stavanger_dict.sdc] {
  if {![file readable $file]} {
    error "setup classes: cannot read $file"
  }
}

# LIBRARIES AND LAYOUT
# Sign-off times with its own copy of the register libraries, whose clock
# gate arcs lack the when conditions. That copy is read wherever the run
# holds one.
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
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

# CONSTRAINTS AND PARASITICS
# The parasitics are read before the constraints, which look up the register
# nearest the mean clock arrival, and again afterwards so that the port loads
# reach each net's reduced model.
proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $parasitics
set ::clock_tree_built 1
read_sdc constraints/stavanger_dict.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $parasitics
set period [expr {[[sta::find_clock clk] period] * 1e12}]
puts [format "setup classes: mode %s, clk period %.0f ps, timing ready at %d" $mode $period [clock seconds]]

# NAMES IN THE LAYOUT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set compare_prefixes {u_probe.u_compare. u_probe.u_allocator.}
foreach prefix $compare_prefixes {
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      incr count
    }
  }
  if {$count == 0} {
    error "setup classes: no instance in $layout starts with $prefix"
  }
  puts "setup classes: compare and allocate prefix $prefix ($count instances)"
}

# Buffers and inverters that placement, repair and the port and hold steps
# added carry these names. Synthesis names its cells _N_ or after a register.
set repair_pattern {^(rebuffer|split|clone|wire|place|load_slew|input|output|hold|port_buffer_|remap)[0-9]}
puts "setup classes: repair buffers are BUF, INV and CKINVDC cells named $repair_pattern"

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  [[$pin instance] cell] name
}

proc place_of {pin} {
  global block dbu
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# FAILING ENDPOINTS
# One path per endpoint and group. An endpoint met in two groups keeps its
# worst path, and the class follows that path's startpoint. SETUP_LIMIT_PS
# raises the slack limit to show the endpoints that a margin would add.
set limit 0.0
if {[info exists ::env(SETUP_LIMIT_PS)] && $::env(SETUP_LIMIT_PS) ne ""} {
  set limit $::env(SETUP_LIMIT_PS)
}
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit] {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack >= $limit} {
    continue
  }
  set endpoint [$path_end pin]
  set name [get_full_name $endpoint]
  if {[dict exists $failing $name] && [lindex [dict get $failing $name] 0] <= $slack} {
    continue
  }
  dict set failing $name [list $slack [get_property $path_end startpoint] $endpoint]
}

set classes {
  "stream inputs" "stream outputs" "macro read data" "macro inputs"
  "clock-gate enables" "compare and allocate" "other register paths" "unclassified"
}
set stats [dict create]
foreach class $classes {
  dict set stats $class [list count 0 worst $limit total 0.0 examples {}]
}
dict for {name entry} $failing {
  lassign $entry slack start endpoint
  set start_name [get_full_name $start]
  set start_cell [cell_of $start]
  set end_cell [cell_of $endpoint]
  if {[$start is_top_level_port] && [regexp {^(s_axis_|m_axis_tready$)} $start_name]} {
    set class "stream inputs"
  } elseif {[$endpoint is_top_level_port] && [regexp {^(m_axis_|s_axis_tready$)} $name]} {
    set class "stream outputs"
  } elseif {[string match fakeram* $start_cell]} {
    set class "macro read data"
  } elseif {[string match fakeram* $end_cell]} {
    set class "macro inputs"
  } elseif {[string match ICG* $end_cell] && [$endpoint port_name] in {ENA SE}} {
    set class "clock-gate enables"
  } elseif {[lsearch -exact [lmap prefix $compare_prefixes { expr {[string first $prefix $name] == 0} }] 1] >= 0} {
    set class "compare and allocate"
  } elseif {![$start is_top_level_port] && ![$endpoint is_top_level_port]} {
    set class "other register paths"
  } else {
    set class "unclassified"
  }
  dict with stats $class {
    incr count
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + min($slack, 0.0)}]
    if {[llength $examples] < 3} {
      lappend examples "$start_name -> $name"
    }
  }
}

puts [format "%s: setup endpoints with slack below %.1f ps" $mode $limit]
puts [format "%-8s %-22s %7s %10s %12s" $mode class endpoints worst_ps tns_ps]
set sum 0
foreach class $classes {
  dict with stats $class {
    set worst_text [expr {$count ? [format %.1f $worst] : "-"}]
    puts [format "%-8s %-22s %7d %10s %12.1f" $mode $class $count $worst_text $total]
    incr sum $count
  }
}
set worst_all [tcl::mathfunc::min $limit {*}[lmap entry [dict values $failing] { lindex $entry 0 }]]
set total_all [tcl::mathop::+ 0.0 {*}[lmap entry [dict values $failing] { expr {min([lindex $entry 0], 0.0)} }]]
puts [format "%-8s %-22s %7d %10.1f %12.1f" $mode all [dict size $failing] $worst_all $total_all]
if {$sum != [dict size $failing]} {
  error "setup classes: classes hold $sum endpoints, the timer [dict size $failing]"
}
foreach example [dict get $stats unclassified examples] {
  puts "setup classes: unclassified $example"
}

# WORST PATHS
# Path ends die with the next timing report, so only names are kept.
set path_count 20
set worst {}
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$path_end pin]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend worst [list [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] $endpoint]
}
set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$path_count - 1}]]
if {[llength $worst] == 0} {
  error "setup classes: no setup paths in mode $mode"
}
puts [format "setup classes %s SS: worst setup slack %.1f ps" $mode [lindex $worst 0 0]]

# DELAY SPLIT
# The report gives each pin's increment: at an input pin the wire from its
# driver, at an output pin the arc of its own cell. The data part starts after
# the launch clock's network delay or the input delay.
set split_rows {}
set place_rows {}
set buffer_rows {}
set rank 0
foreach path $worst {
  lassign $path slack start endpoint
  incr rank
  sta::redirect_string_begin
  report_checks -path_delay max -to [sta::find_pin $endpoint] -fields {input_pin} -digits 3
  set text [sta::redirect_string_end]

  set split [dict create macro 0.0 L 0.0 R 0.0 SL 0.0 hold 0.0 repair 0.0 wire 0.0 external 0.0]
  set sizes [dict create]
  set latency {}
  set section launch
  set first ""
  set last ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      lappend latency $delay
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
      dict set split external $delay
      set first [expr {$time - $delay}]
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {$section ne "launch" || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin_name cell]} {
      continue
    }
    if {$first eq ""} {
      set first [expr {$time - $delay}]
    }
    set last $time
    if {$cell eq "in"} {
      dict set split external [expr {[dict get $split external] + $delay}]
      continue
    }
    if {$cell eq "out" || [sta::pin_direction [sta::find_pin $pin_name]] ne "output"} {
      dict set split wire [expr {[dict get $split wire] + $delay}]
      continue
    }
    set inst [file dirname $pin_name]
    if {[string match fakeram* $cell]} {
      set kind macro
    } elseif {[regexp {^HB[1-4]xp67} $cell]} {
      set kind hold
    } elseif {[regexp {^(BUF|INV|CKINVDC)} $cell] && [regexp $repair_pattern $inst]} {
      set kind repair
    } elseif {[regexp {x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $cell -> size vt]} {
      set kind $vt
      dict set sizes x$size [expr {([dict exists $sizes x$size] ? [dict get $sizes x$size] : 0.0) + $delay}]
    } else {
      error "setup classes: cannot place cell $cell of $pin_name"
    }
    dict set split $kind [expr {[dict get $split $kind] + $delay}]
    if {$kind in {hold repair}} {
      lappend buffer_rows [list $rank $kind $inst $cell $delay]
    }
  }
  if {[llength $latency] != 2 || $first eq ""} {
    error "setup classes: cannot read the path to $endpoint"
  }

  # The parts must add up to the arrival, or a line was misread.
  set data [expr {$last - $first}]
  set parts [tcl::mathop::+ {*}[dict values $split]]
  if {abs($parts - $data) > 0.01 * [llength [dict keys $split]]} {
    error [format "setup classes: the parts of the path to %s add up to %.3f ps, the arrival to %.3f ps" $endpoint $parts $data]
  }
  set skew [expr {[lindex $latency 1] - [lindex $latency 0]}]
  if {$rank == 1} {
    set worst_report $text
  }
  set size_text [join [lmap {size delay} [lsort -stride 2 -index 1 -real -decreasing $sizes] { format %s:%.0f $size $delay }] " "]
  lappend split_rows [list $rank $slack $skew $data {*}[dict values $split] $size_text]
  lappend place_rows [list $rank $slack $start [place_of [sta::find_pin $start]] $endpoint [place_of [sta::find_pin $endpoint]]]
}

puts "$mode worst $path_count setup paths, one per endpoint (instance centres in um)"
puts [format "%-4s %8s  %s" rank slack "startpoint (x, y) -> endpoint (x, y)"]
foreach row $place_rows {
  lassign $row rank slack start start_place endpoint end_place
  puts [format "%-4d %8.1f  %s %s -> %s %s" $rank $slack $start $start_place $endpoint $end_place]
}
puts "$mode data path split in ps (hold: every HB cell; LVT, RVT, SLVT and sizes: the other cells but macros and repair buffers)"
puts [format "%-4s %8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
  rank slack skew data macro LVT RVT SLVT hold repair wire extern sizes]
foreach row $split_rows {
  puts [format "%-4d %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" {*}$row]
}

# HOLD CELLS AND REPAIR BUFFERS
puts "$mode hold cells and repair buffers on the $path_count paths"
puts [format "%-4s %-6s %-28s %-22s %8s" rank kind instance cell delay_ps]
foreach row $buffer_rows {
  puts [format "%-4d %-6s %-28s %-22s %8.1f" {*}$row]
}
foreach kind {hold repair} {
  set rows [lsearch -all -inline -exact -index 1 $buffer_rows $kind]
  set paths [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
  set cells [llength [lsort -unique [lmap row $rows { lindex $row 2 }]]]
  puts [format "setup classes: %d %s cells (%d distinct) on %d of the paths, %.1f ps in all" [llength $rows] $kind $cells $paths \
    [tcl::mathop::+ 0.0 {*}[lmap row $rows { lindex $row 4 }]]]
}

puts $worst_report

# AREA BUDGET
# The flow sizes the core for 63% utilization, counting the macros and every
# synthesized cell, with each plain flop at the size of its scan flop.
set db [ord::get_db]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set utilization 63
if {[info exists ::env(CORE_TARGET_UTILIZATION)]} {
  set utilization $::env(CORE_TARGET_UTILIZATION)
}
set budget [expr {$core_area * $utilization / 100.0}]

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set macro_area 0.0
set cell_area 0.0
set cell_count 0
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {![$inst isPlaced]} {
    dict incr excluded unplaced
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName] -> group]
      || [regexp {^CORE_(WELLTAP|SPACER|TIEHIGH|TIELOW)$} [$master getType] -> group]} {
    dict incr excluded $group
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

set synthesized_area 0.0
set scan_area 0.0
set synthesized_count 0
set netlist [open $synthesized]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    if {$name ni {module}} {
      error "setup classes: no cell $name for the synthesized netlist"
    }
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set synthesized_area [expr {$synthesized_area + $area}]
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set area [master_area [$db findMaster SDFHx$drive$suffix]]
  }
  set scan_area [expr {$scan_area + $area}]
  incr synthesized_count
}
close $netlist
if {$synthesized_count == 0} {
  error "setup classes: no cells in $synthesized"
}

puts [format "Area: core %.3f x %.3f um = %.0f um2, %s%% of it %.0f um2, macros %.0f um2, left for cells %.0f um2" \
  $core_width $core_height $core_area $utilization $budget $macro_area [expr {$budget - $macro_area}]]
puts "Area: layout cells exclude [join [lmap {group count} $excluded { list $group $count }] {, }]"
foreach label {layout synthesized "synthesized with scan"} count [list $cell_count $synthesized_count $synthesized_count] \
        area [list $cell_area $synthesized_area $scan_area] {
  puts [format "Area: %s cells %d, %.0f um2, utilization %.1f%%, %+.0f um2 against the budget" $label $count $area \
    [expr {100 * ($area + $macro_area) / $core_area}] [expr {$area + $macro_area - $budget}]]
}
