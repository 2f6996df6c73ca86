proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repair_margin: set $name"
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file readable $path]} {
    error "repair_margin: cannot read $path"
  }
  return $path
}

set database [must_exist [required MARGIN_DB]]
set parasitics [required MARGIN_PARASITICS]
set corners [required MARGIN_CORNERS]
set checks [required MARGIN_CHECKS]
set mode [required MARGIN_MODE]
set output [required MARGIN_OUT]
set sdc [must_exist [required STAVANGER_SDC]]
set library_dir [must_exist $::env(PLATFORM_DIR)/lib/NLDM]
set start [clock seconds]

# LIBERTY
# Each corner is NAME:PROCESS, with the three thresholds of the flow and the
# macros' typical models. MARGIN_SEQ_DIR replaces the register libraries with
# the copies that sign-off reads.
proc corner_libraries {process} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [must_exist [file join $::library_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp.lib.gz]]
    }
    set sequential asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    if {[info exists ::env(MARGIN_SEQ_DIR)] && $::env(MARGIN_SEQ_DIR) ne ""} {
      lappend files [must_exist [file join $::env(MARGIN_SEQ_DIR) $sequential]]
    } else {
      lappend files [must_exist [file join $::library_dir $sequential]]
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    lappend files [must_exist [file join $::library_dir $macro.lib]]
  }
  return $files
}

set corner_names {}
foreach entry $corners {
  lassign [split $entry :] name process
  if {$process ni {SS FF TT}} {
    error "repair_margin: corner $entry is not NAME:SS, NAME:FF or NAME:TT"
  }
  lappend corner_names $name
}
define_corners {*}$corner_names
foreach entry $corners {
  lassign [split $entry :] name process
  foreach file [corner_libraries $process] {
    read_liberty -corner $name $file
  }
}

# LAYOUT AND WIRES
read_db $database
if {$parasitics in {placement global_routing}} {
  source $::env(FLOW_SCRIPTS)/layer_rc.tcl
  source $::env(FLOW_SCRIPTS)/route_layers.tcl
}

proc load_parasitics {} {
  switch -- $::parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      must_exist $::parasitics
      read_spef $::parasitics
    }
  }
}
load_parasitics

# CONSTRAINTS ON THE BUILT TREE
# Mode flow leaves SIGNOFF_MODE unset, as the layout flow reads the file.
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set references {}
proc note_reference {command operation} {
  set at [lsearch -exact $command -reference_pin]
  if {$at >= 0} {
    set pin [lindex $command [expr {$at + 1}]]
    catch {set pin [get_full_name $pin]}
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    catch {set clock [get_name $clock]}
    dict set ::references $clock $pin
  }
}

# MARGIN_WRITTEN_SDC reads the file that a step wrote instead, which keeps the
# port references that the clock tree step chose.
trace add execution set_input_delay enter note_reference
if {[info exists ::env(MARGIN_WRITTEN_SDC)] && $::env(MARGIN_WRITTEN_SDC) ne ""} {
  read_sdc [must_exist $::env(MARGIN_WRITTEN_SDC)]
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
}
trace remove execution set_input_delay enter note_reference
set_propagated_clock [all_clocks]

# The port references are chosen from the clock arrivals, so the wires are
# loaded before the constraints, and again after them because the timer keeps
# the reduced models that the arrival search built.
load_parasitics

# SLACKS
# One line per endpoint with its worst path: side, corner, endpoint, startpoint
# and slack in ps.
set table [open $output.tsv w]
set lines 0
foreach check $checks {
  lassign [split $check :] corner side
  if {$corner ni $corner_names || $side ni {min max}} {
    error "repair_margin: check $check names no corner of this session or no side min or max"
  }
  set report $output.$corner.$side.rpt
  report_checks -path_delay $side -corner $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -format summary -digits 4 -no_line_splits > $report
  set stream [open $report]
  set count 0
  while {[gets $stream line] >= 0} {
    set words [lsearch -all -inline -not -regexp [regexp -all -inline {\S+} $line] {^\(.*\)$}]
    if {[llength $words] != 3 || ![string is double -strict [lindex $words 2]]} {
      continue
    }
    lassign $words startpoint endpoint slack
    puts $table [join [list slack $side $corner $endpoint $startpoint $slack] \t]
    incr count
  }
  close $stream
  if {$count == 0} {
    error "repair_margin: no endpoint read from $report"
  }
  puts "repair_margin: $count endpoints at $corner $side"
  incr lines $count
}

# PATHS IN FULL
if {[info exists ::env(MARGIN_DETAIL)]} {
  foreach check $checks {
    lassign [split $check :] corner side
    foreach endpoint $::env(MARGIN_DETAIL) {
      report_checks -path_delay $side -corner $corner -to [get_pins $endpoint] \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 4 >> $output.detail.rpt
    }
  }
}

# ENDPOINT CELLS
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    puts $table [join [list cell [$instance getName] [$master getName]] \t]
  }
}
dict for {clock pin} $references {
  puts $table [join [list reference $clock $pin] \t]
}
puts $table [join [list run $database $parasitics $mode [expr {[clock seconds] - $start}]] \t]
close $table
puts "repair_margin: $lines slacks in $output.tsv after [expr {[clock seconds] - $start}] s"
