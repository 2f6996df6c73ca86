# Reads the last saved layout of the flow and prints one GATE line per check.
# scripts/flow_gate.py judges the lines against signoff/pending.
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(GATE_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# TIMING
# The saved constraints name the port reference register that the clock tree
# step chose before repair and routing. After the tree the constraints are read
# again, so that port budgets count from the mean arrival of this layout, as in
# sign-off. A routed layout is timed on the extraction that its last repair
# used, with sign-off's rules and via resistances.
set flow_dir [file join [file dirname [info script]] .. flow]
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  source [file join $flow_dir extraction.tcl]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/gate_$stage.spef
  write_spef $spef
  read_spef $spef
  source [file join $flow_dir tree_constraints.tcl]
} else {
  estimate_parasitics -global_routing
  source [file join $flow_dir tree_constraints.tcl]
}

foreach corner {slow fast} {
  puts "GATE setup_slack_ps [format %.1f [sta::worst_slack -max -corner $corner]] $corner"
  puts "GATE hold_slack_ps [format %.1f [sta::worst_slack -min -corner $corner]] $corner"
}

# SLEW AND LOAD
# Pins past their library's or the constraints' limit of slew or capacitance,
# over both corners, on the same parasitics. Sign-off judges both.
puts "GATE slew_violations [sta::max_slew_violation_count]"
puts "GATE capacitance_violations [sta::max_capacitance_violation_count]"

# CONSTRAINT GAPS
set gaps_file $::env(REPORTS_DIR)/gate_check_setup.rpt
check_setup -verbose > $gaps_file
set stream [open $gaps_file]
set gaps [string trim [read $stream]]
close $stream
puts $gaps

# An input that the design never reads (the tkeep bits other than each slot's
# first, tuser[1]) has no path to time, and check_setup lists it as an
# unconstrained endpoint. Such ports are counted apart; every other line of
# the report is a gap.
set warnings 0
set unread_inputs 0
set section ""
foreach line [split $gaps "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
    continue
  }
  if {[regexp {^Warning} $line]} {
    set section other
    incr warnings
    continue
  }
  set name [string trim $line]
  if {$section ne "endpoints" || $name eq ""} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    incr unread_inputs
  } else {
    puts "unconstrained endpoint $name"
    incr warnings
  }
}
puts "unread inputs listed as unconstrained endpoints: $unread_inputs"
puts "GATE constraint_gaps $warnings"

# MACROS
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "unplaced macro [$inst getName]"
    incr illegal
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro outside the die [$inst getName]"
    incr illegal
  }
}
puts "GATE illegal_macros $illegal"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "GATE unconnected_supply_pins $unconnected"

# ROUTING
if {$stage ne "3_place"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "GATE unrouted_nets $unrouted"
}

# NETLIST
# The equivalence step proves this netlist against the RTL.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/$stage.v
