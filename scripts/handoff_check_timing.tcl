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
source [file join [file dirname [info script]] handoff_ports.tcl]
set checked [handoff_checked_ports $mode]
set period [expr {$mode eq "shift" ? 5000 : $mission_period}]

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

# SIGN-OFF TABLE
# Worst slack of each endpoint in the sign-off run, in ps, with the register
# at the other end of that path.
set endpoint_slack [dict create]
set by_start [dict create]
set far_end [dict create]
set stream [open $::env(CHECK_SIGNOFF_FACTS)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side - - slack endpoint startpoint
  set value [expr {$slack * 1000.0}]
  dict set endpoint_slack $endpoint,$side $value
  foreach port [list $endpoint $startpoint] other [list $startpoint $endpoint] {
    if {[dict exists $checked $port]} {
      set key $port,$side
      if {![dict exists $by_start $key] || $value < [dict get $by_start $key]} {
        dict set by_start $key $value
        dict set far_end $key $other
      }
    }
  }
}
close $stream

# REFERENCE
# Each port's own worst path on the final layout, timed flat with the sign-off
# run's parasitics (scripts/handoff_port_slacks.tcl), in ps.
set reference [dict create]
set reference_far [dict create]
set stream [open $::env(CHECK_PORT_SLACKS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed line in $::env(CHECK_PORT_SLACKS): $line"
  }
  lassign $fields port side slack far
  dict set reference $port,$side $slack
  dict set reference_far $port,$side $far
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

# REFERENCE AGAINST THE SIGN-OFF TABLE
# The flat timing must agree with sign-off wherever the table holds the same
# path: at an output, the port is the endpoint; at an input, each endpoint
# whose worst path starts at the port bounds the port's worst path from above,
# and the endpoint that the port's worst path reaches can be no better in the
# table than that path. A reference with no figure of the table to anchor it
# fails.
set anchor 3.0
puts [format "%-14s %-7s %-6s %-5s %10s %10s %8s %s" port mode corner check flat_ps table_ps diff_ps anchor]
dict for {port spec} $checked {
  foreach side {max min} check {setup hold} {
    if {![dict exists $reference $port,$side]} {
      puts "FAIL $port $check: no reference slack in $::env(CHECK_PORT_SLACKS)"
      incr failures
      continue
    }
    set flat [dict get $reference $port,$side]
    set anchors {}
    if {[lindex $spec 0] eq "output"} {
      if {[dict exists $endpoint_slack $port,$side]} {
        set table [dict get $endpoint_slack $port,$side]
        lappend anchors [list $table [expr {abs($flat - $table) <= $anchor}] "port endpoint"]
      }
    } else {
      if {[dict exists $by_start $port,$side]} {
        set table [dict get $by_start $port,$side]
        lappend anchors [list $table [expr {$flat <= $table + $anchor}] "paths from the port, at [dict get $far_end $port,$side]"]
      }
      set far [dict get $reference_far $port,$side]
      if {[dict exists $endpoint_slack $far,$side]} {
        set table [dict get $endpoint_slack $far,$side]
        lappend anchors [list $table [expr {$table <= $flat + $anchor}] "worst path of $far"]
      }
    }
    if {![llength $anchors]} {
      puts "FAIL $port $check: the sign-off table holds no path to anchor the reference"
      incr failures
      continue
    }
    foreach item $anchors {
      lassign $item table pass what
      set verdict [expr {$pass ? "ok" : "FAIL"}]
      if {!$pass} {
        incr failures
      }
      puts [format "%-14s %-7s %-6s %-5s %10.1f %10.1f %8.1f %s (%s)" $port $mode $corner $check $flat $table [expr {$flat - $table}] $verdict $what]
    }
  }
}

# COMPARISON
puts [format "%-14s %-7s %-6s %-5s %10s %10s %8s" port mode corner check view_ps flat_ps diff_ps]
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
      continue
    }
    set flat [dict get $reference $port,$side]
    set diff [expr {$view - $flat}]
    set verdict [expr {$diff >= -$below && $diff <= $above ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "%-14s %-7s %-6s %-5s %10.1f %10.1f %8.1f %s" $port $mode $corner $check $view $flat $diff $verdict]
  }
}
set slacks [expr {2 * [dict size $checked]}]
if {$failures} {
  puts "FAIL timing view $mode $corner: $failures faults, view slacks against -$below to +$above ps of the flat timing, flat timing within $anchor ps of sign-off's table"
  exit 1
}
puts "PASS timing view $mode $corner: $slacks port slacks within -$below to +$above ps of the flat timing, which agrees with sign-off's table within $anchor ps"
