set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# The view may read up to 30 ps worse than sign-off, because it cannot credit
# the clock path that a port register shares with the reference register,
# and up to 10 ps better, the spread between the layout tool's timer and the
# sign-off timer on the same paths.
set worse 30.0
set better 10.0

# PORTS
# One input and one output of each stream, with the budget of each.
set checked {
  s_axis_tvalid {input 340}
  s_axis_tready {output 340}
  m_axis_tready {input 425}
  m_axis_tvalid {output 425}
}

# TOP LEVEL
file mkdir $work
set netlist [open $work/top_$corner.v w]
puts $netlist "module handoff_top (clk, [join [dict keys $checked] {, }]);"
puts $netlist "  input clk;"
dict for {port spec} $checked {
  puts $netlist "  [lindex $spec 0] $port;"
}
set connections [list ".clk(clk)"]
dict for {port spec} $checked {
  lappend connections ".$port\($port\)"
}
puts $netlist "  stavanger_dict u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_liberty $::env(CHECK_DRIVER_LIB)
read_liberty $::env(CHECK_LIB)
read_verilog $work/top_$corner.v
link_design handoff_top

# CLOCK INSERTION
set stream [open $::env(CHECK_INSERTION)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^clk \S+ \S+ \S+ (\S+) (\S+)} $line -> late early]} {
    break
  }
}
close $stream
if {![info exists late]} {
  error "no clock insertion in $::env(CHECK_INSERTION)"
}

# CONSTRAINTS
# The block's budgets count from the reference register's clock, so they move
# by its insertion onto the clock port. The clock must be propagated, because
# the view's arcs hold the block's own tree.
create_clock -name clk -period 851 [get_ports clk]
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
# Worst slack of the sign-off run from each input and to each output, in ps.
set reference [dict create]
set stream [open $::env(CHECK_SIGNOFF_FACTS)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side - - slack endpoint startpoint
  foreach port [list $endpoint $startpoint] {
    if {[dict exists $checked $port]} {
      set key $port,$side
      set value [expr {$slack * 1000.0}]
      if {![dict exists $reference $key] || $value < [dict get $reference $key]} {
        dict set reference $key $value
      }
    }
  }
}
close $stream

# COMPARISON
set failures 0
puts [format "%-16s %-5s %-5s %10s %10s %8s" port corner check view_ps signoff_ps diff_ps]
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
    set verdict [expr {$diff >= -$worse && $diff <= $better ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "%-16s %-5s %-5s %10.1f %10.1f %8.1f %s" $port $corner $check $view $signoff $diff $verdict]
  }
}
if {$failures} {
  puts "FAIL timing view $corner: $failures of [expr {2 * [dict size $checked]}] port slacks outside -$worse to +$better ps of sign-off"
  exit 1
}
puts "PASS timing view $corner: [expr {2 * [dict size $checked]}] port slacks within -$worse to +$better ps of sign-off"
