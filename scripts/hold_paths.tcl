set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set path_count 20

set run build/signoff/full
if {[info exists ::env(HOLD_RUN)]} {
  set run $::env(HOLD_RUN)
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func bist tap capture shift}} {
  error "hold paths: SIGNOFF_MODE must be one of func, bist, tap, capture, shift"
}
set mode $::env(SIGNOFF_MODE)
set layout $run/layout/final.odb
set parasitics $run/parasitics/SS.spef
foreach file [list $layout $parasitics] {
  if {![file readable $file]} {
    error "hold paths: cannot read $file"
  }
}

# LIBRARIES AND LAYOUT
# Sign-off times with its own copy of the register libraries, whose clock
# gate arcs lack the when conditions, and in mode shift the clock arrivals
# differ without it. That copy is read wherever the run holds one.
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
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up as they are read, so the parasitics go in
# first. They are read again afterwards, because the timer keeps each net's
# reduced model from the first read and a later set_load would not reach it.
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
puts "hold paths: timing ready at [clock seconds]"

# WORST SETUP PATHS
# One path per endpoint, over every path group, worst first.
set worst {}
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$path_end pin]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend worst $path_end
}
set worst [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : ([$a slack] > [$b slack])}}}} $worst]
set worst [lrange $worst 0 [expr {$path_count - 1}]]
if {[llength $worst] == 0} {
  error "hold paths: no setup paths in mode $mode"
}

# Path ends die with the next timing report, so only names and slacks are kept.
set paths [lmap path_end $worst {
  list [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]
}]
puts [format "hold paths %s SS: worst setup slack %.1f ps" $mode [lindex $paths 0 0]]

# HOLD BUFFERS ON EACH PATH
# Each hold buffer takes the time from its input pin to the next pin of the
# path, so its own delay and that of the net it drives.
puts [format "%-5s %4s %8s %5s %9s  %s -> %s" $mode rank slack holds hold_ps start end]
set rank 0
foreach path $paths {
  lassign $path slack start endpoint
  incr rank
  sta::redirect_string_begin
  report_checks -path_delay max -to [sta::find_pin $endpoint] -fields {input_pin} -digits 3
  set text [sta::redirect_string_end]
  set points {}
  set arrival_seen 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set arrival_seen 1
      break
    }
    if {[regexp {^\s*(?:[0-9.]+\s+)*?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time pin]} {
      lappend points [list $pin $time]
    }
  }
  if {!$arrival_seen || [llength $points] == 0} {
    error "hold paths: cannot read the path to $endpoint"
  }
  # Keep the data part only: the launch clock path ends at the first clock pin.
  set start_index 0
  foreach point $points {
    if {[string match "*/CLK" [lindex $point 0]] || [string match "*/clk" [lindex $point 0]]} {
      break
    }
    incr start_index
  }
  if {$start_index < [llength $points]} {
    set points [lrange $points $start_index end]
  }
  set holds 0
  set hold_delay 0.0
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] pin time
    if {![regexp {^(hold[0-9]+)/A$} $pin -> buffer]} {
      continue
    }
    set output [lsearch -index 0 -exact [lrange $points $index end] $buffer/Y]
    if {$output < 0 || $index + $output + 1 >= [llength $points]} {
      error "hold paths: $buffer has no output pin and load on the path to $endpoint"
    }
    set next [lindex $points [expr {$index + $output + 1}] 1]
    incr holds
    set hold_delay [expr {$hold_delay + $next - $time}]
  }
  puts [format "%-5s %4d %8.1f %5d %9.1f  %s -> %s" $mode $rank $slack $holds $hold_delay $start $endpoint]
  if {$rank == 1} {
    puts $text
  }
}
