# Each read-back port's own worst setup and hold slack on the final layout,
# flat, with the sign-off run's parasitics and the full constraints of the
# mode (port drivers and loads included), in ps, with the register at the far
# end of that path. The read-back check compares the timing views with these.
source [file join [file dirname [info script]] handoff_ports.tcl]

foreach lef $::env(PORT_SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_SLACK_DEF)
read_spef $::env(PORT_SLACK_SPEF)

set mode $::env(PORT_SLACK_MODE)
set checked [handoff_checked_ports $mode]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(PORT_SLACK_OUT).tmp w]
puts $stream "# port\tside\tslack_ps\tfar_end"
dict for {port spec} $checked {
  set direction [lindex $spec 0]
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      close $stream
      error "no $side path at port $port in mode $mode"
    }
    set path [lindex $paths 0]
    if {$direction eq "input"} {
      set far [get_full_name [get_property $path endpoint]]
    } else {
      set far [get_full_name [get_property $path startpoint]]
    }
    puts $stream [format "%s\t%s\t%.3f\t%s" $port $side [expr {[get_property $path slack]}] $far]
  }
}
close $stream
file rename -force $::env(PORT_SLACK_OUT).tmp $::env(PORT_SLACK_OUT)
