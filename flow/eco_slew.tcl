# SLEW ECO ON THE ROUTED DATABASE
# The routed repair times setup and hold on an extraction with sign-off's
# rules, but leaves slew and load to the repairs before routing, whose wires
# are estimates. This stage times the filled, routed database on the flow
# gate's extraction, and upsizes the driver of each pin over its slew limit
# within the driver's own family and threshold voltage, one size at a time,
# until the pin's slew is within ECO_SLEW_MARGIN percent below the limit. Only
# the upsized cells may move; the other cells are locked while they are
# legalized. Their nets lose their wires and are routed again, with the fill
# taken out and put back around the routing.
#
# With no pin over a limit the stage writes nothing, and 5_route.odb stays the
# router's. Otherwise it writes 5_route.odb, and fails unless the new routing
# is free of router violations and no pin is over its slew limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set margin [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas.log
file delete $drc_report $antenna_report

# The flow gate's extraction and port budgets.
proc eco_extract {flow_dir name} {
  source [file join $flow_dir extraction.tcl]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Pin name and limit of each slew violator, from the timer's own report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin $limit
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed slew report line: $line"
    }
  }
  if {[dict size $found] != [sta::max_slew_violation_count]} {
    error "eco: [dict size $found] slew violators parsed, the timer counts [sta::max_slew_violation_count]"
  }
  return $found
}

proc pin_slew {pin} {
  set pin [get_pins $pin]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The next larger cell of a master's family (ASAP7 names, such as BUFx3 and
# BUFx6f, share the part before the drive and the threshold suffix), by area,
# leaving out the flow's don't-use cells.
proc larger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family suffix]} {
    error "eco: no size family for $master"
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}x*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict set sizes $name [get_property $cell area]
    }
  }
  set area [dict get $sizes $master]
  set larger {}
  foreach {name cell_area} $sizes {
    if {$cell_area > $area || ($cell_area == $area && [string compare $name $master] > 0)} {
      lappend larger [list $name $cell_area]
    }
  }
  return [lmap entry [lsort -real -index 1 [lsort -index 0 $larger]] {lindex $entry 0}]
}

eco_extract $flow_dir before
source [file join $flow_dir tree_constraints.tcl]
set violators [slew_violators]
puts "ECO slew_violations_before [dict size $violators]"
if {[dict size $violators] == 0} {
  puts "ECO no pin over its slew limit: 5_route.odb is the router's"
  exit
}

# UPSIZING
# The incremental global route follows every edit from here on.
remove_fillers
global_route -start_incremental
set touched {}
foreach {pin limit} $violators {
  set inst_name [get_name [get_cells -of_objects [get_pins $pin]]]
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set target [expr {$limit * $margin}]
  set slew [pin_slew $pin]
  puts [format "ECO %s %s slew %.1f ps, limit %.1f ps, target %.1f ps" $pin $master $slew $limit $target]
  foreach cell [larger_cells $master] {
    if {$slew <= $target} {
      break
    }
    replace_cell $inst_name $cell
    set slew [pin_slew $pin]
    puts [format "ECO   %s -> %s: slew %.1f ps" $inst_name $cell $slew]
  }
  if {$slew > $target} {
    error "eco: $pin stays at $slew ps with the largest size of its family"
  }
  dict set touched $inst_name $inst
}

# LEGALIZING: the other cells are locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THE TOUCHED NETS
foreach {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO rerouting [$net getName]"
  }
}
global_route -end_incremental
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $drc_report -verbose 0 {*}$route_args
if {[check_antennas -report_file $antenna_report]} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 0 {*}$route_args
}
if {[file size $drc_report] > 0} {
  error "eco: router violations remain, see $drc_report"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

# RESULT
eco_extract $flow_dir after
set after [slew_violators]
puts "ECO slew_violations_after [dict size $after]"
foreach corner {slow fast} {
  puts "ECO setup_slack_ps [format %.1f [sta::worst_slack -max -corner $corner]] $corner"
  puts "ECO hold_slack_ps [format %.1f [sta::worst_slack -min -corner $corner]] $corner"
}
if {[dict size $after] > 0} {
  error "eco: [dict size $after] pins over their slew limit after the ECO"
}
write_db $::env(RESULTS_DIR)/5_route.odb
