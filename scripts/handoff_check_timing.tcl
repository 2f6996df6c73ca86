set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# TOLERANCE
# Window of the view's slack minus the sign-off slack, in ps, per corner, as
# derived in the integration notes.
set window {ss {71.0 24.0} ff {44.0 14.0}}
lassign [dict get $window $corner] below above

# PERIOD
# The mission period of the speed grade, as in the SDC.
set mission_period 851
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set mission_period $::env(CLK_PERIOD_PS)
}

# PORTS
# Each with its direction and budget in ps.
set streams {
  s_axis_tvalid {input 340}
  s_axis_tready {output 340}
  m_axis_tready {input 425}
  m_axis_tvalid {output 425}
}
switch $mode {
  func {
    set period $mission_period
    set checked $streams
  }
  capture {
    set period $mission_period
    set checked [dict filter $streams key s_axis_tvalid m_axis_tvalid]
  }
  shift {
    set period 5000
    set checked {
      scan_in[0] {input 2000}
      scan_out[0] {output 2000}
    }
  }
  default {
    error "no timing check for mode $mode"
  }
}

read_liberty $::env(CHECK_DRIVER_LIB)
read_liberty $::env(CHECK_LIB)

# TOP LEVEL
# A port bit is reached through the whole bus, which the top passes through.
set buses [dict create]
dict for {port spec} $checked {
  set bus $port
  set width 0
  if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
    foreach pin [get_lib_pins */stavanger_dict/$bus*] {
      if {[regexp "^$bus\\\[\\d+\\\]\$" [get_name $pin]]} {
        incr width
      }
    }
  }
  dict set buses $bus [list [lindex $spec 0] $width]
}
file mkdir $work
set netlist [open $work/top_${mode}_$corner.v w]
puts $netlist "module handoff_top (clk, [join [dict keys $buses] {, }]);"
puts $netlist "  input clk;"
dict for {bus spec} $buses {
  lassign $spec direction width
  puts $netlist "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$bus;"
}
set connections [list ".clk(clk)"]
dict for {bus spec} $buses {
  lappend connections ".$bus\($bus\)"
}
puts $netlist "  stavanger_dict u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $work/top_${mode}_$corner.v
link_design handoff_top

# CLOCK INSERTION
set stream [open $::env(CHECK_INSERTION)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^clk (\S+) (\S+) \S+ (\S+) (\S+)} $line -> insertion_mode insertion_corner late early]} {
    break
  }
}
close $stream
if {![info exists late] || $insertion_mode ne $mode || $insertion_corner ne $corner} {
  error "no clock insertion of $mode $corner in $::env(CHECK_INSERTION)"
}

# CONSTRAINTS
# The block's budgets count from the reference register's clock, so they move
# by its insertion onto the clock port. The clock must be propagated, because
# the view's arcs hold the block's own tree.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
dict for {port spec} $checked {
  lassign $spec direction budget
  if {$direction eq "input"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $port]
    set_input_delay -clock clk -max [expr {$budget + $late}] [get_ports $port]
    set_input_delay -clock clk -min $early [get_ports $port]
  } else {
    set_load 10 [get_ports $port]
    set_output_delay -clock clk -max [expr {$budget - $early}] [get_ports $port]
    set_output_delay -clock clk -min [expr {-$late}] [get_ports $port]
  }
}

# SIGN-OFF FIGURES
# Worst slack of the sign-off run from each input and to each output, in ps,
# with the register at the other end of that path.
set reference [dict create]
set far_end [dict create]
set stream [open $::env(CHECK_SIGNOFF_FACTS)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side - - slack endpoint startpoint
  foreach port [list $endpoint $startpoint] other [list $startpoint $endpoint] {
    if {[dict exists $checked $port]} {
      set key $port,$side
      set value [expr {$slack * 1000.0}]
      if {![dict exists $reference $key] || $value < [dict get $reference $key]} {
        dict set reference $key $value
        dict set far_end $key $other
      }
    }
  }
}
close $stream

set failures 0

# SCAN CHAIN ENDS
# In shift mode the sign-off paths of the scan pins must be those of chain 0.
if {$mode eq "shift"} {
  set stream [open $::env(CHECK_CHAINS)]
  set elements {}
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "0" && [lindex $line 2] eq "flop"} {
      lappend elements [lindex $line 3]
    }
  }
  close $stream
  if {![llength $elements]} {
    puts "FAIL chain 0: no flop in $::env(CHECK_CHAINS)"
    incr failures
  } else {
    foreach port {scan_in[0] scan_out[0]} flop [list [lindex $elements 0] [lindex $elements end]] {
      foreach side {max min} {
        set other [expr {[dict exists $far_end $port,$side] ? [dict get $far_end $port,$side] : "none"}]
        set verdict [expr {[regsub {/[^/]+$} $other {}] eq $flop ? "ok" : "FAIL"}]
        puts "chain 0 $port $side: sign-off path at $other, chain file $flop $verdict"
        if {$verdict ne "ok"} {
          incr failures
        }
      }
    }
  }
}

# COMPARISON
puts [format "%-14s %-7s %-6s %-5s %10s %10s %8s" port mode corner check view_ps signoff_ps diff_ps]
dict for {port spec} $checked {
  foreach side {max min} check {setup hold} {
    if {[lindex $spec 0] eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "FAIL $port $check: the view gives no path"
      incr failures
      continue
    }
    set view [expr {[get_property [lindex $paths 0] slack]}]
    if {![dict exists $reference $port,$side]} {
      puts "FAIL $port $check: the sign-off run gives no slack"
      incr failures
      continue
    }
    set signoff [dict get $reference $port,$side]
    set diff [expr {$view - $signoff}]
    set verdict [expr {$diff >= -$below && $diff <= $above ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "%-14s %-7s %-6s %-5s %10.1f %10.1f %8.1f %s" $port $mode $corner $check $view $signoff $diff $verdict]
  }
}
set slacks [expr {2 * [dict size $checked]}]
if {$failures} {
  puts "FAIL timing view $mode $corner: $failures faults, slacks against -$below to +$above ps of sign-off"
  exit 1
}
puts "PASS timing view $mode $corner: $slacks port slacks within -$below to +$above ps of sign-off"
