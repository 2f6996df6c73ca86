set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Registers that reach the macro's data, address and enable pins through
# combinational logic (the BIST muxes and the test gating).
proc input_registers {macro} {
  set registers [dict create]
  set seen [dict create]
  set frontier {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
      lappend frontier [$term getNet]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
    set frontier $next
  }
  dict values $registers
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner $pin
  }
  if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# MACRO CLOCK BRANCHES
# Each macro clock pin gets its own branch from the root net of the register
# tree: a strong buffer beside the root buffer, a BUFx12f repeater every 70 um
# of channel and a BUFx12f beside the pin. While the macro clock leads the
# registers that drive its inputs by more than 60 ps at FF, a BUFx4 is added
# beside the pin. A lead of at least 20 ps keeps hold at the macro inputs.
# Branches tapped lower in the tree arrive after the registers and break the
# clock slew limit at the far end, and a weaker pin buffer lets the far key
# banks lag, so the branches start at the root and stay strong to the pin.
set max_advance 60.0
set repeater_spacing 70.0
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set feeder_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pin_buffer $feeder_buffer

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT NET
# The tap is the earliest net below the clock port, the output of the root
# buffer that the tree builder placed.
set tap ""
set tap_arrival ""
foreach term [[$block findNet [lindex $::macro_clock_pins 0 1]] getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set arrival [clock_arrival [$inst getName]/Y fast]
  if {$arrival ne "" && ($tap eq "" || $arrival < $tap_arrival)} {
    set tap [$output getNet]
    set tap_arrival $arrival
  }
}
if {$tap eq ""} {
  error "no clock buffer on the clock port net to tap the macro branches from"
}
set tap_box [[[driver_of $tap] getInst] getBBox]
set tap_x [$tap_box xMin]
set tap_y [$tap_box yMin]

# MACRO TAPS
# MACRO_TAPS unset or root: every tap buffer stands beside the root buffer, as
# released. Where the root stands at the die's edge (the narrow outline's
# clock pin over the index channel), the root and the 26 taps together drew
# more current than the grid at the edge feeds (run n09: 3.1% and 3.3% of
# drop, 39 um from the nearest VSS bump row). There the taps stand beside the
# root one above the other, four rows apart, toward the band: spread. With
# driver, one BUFx24 beside the root drives them, so that their inputs do not
# load the trunk (spread, run n13, slowed it by 20 ps), and a macro farther
# from the root than MACRO_TAP_DIRECT_UM keeps its tap on the root net itself,
# so that its branch is not one stage later than the register tree (run n18).
set macro_taps root
if {[info exists ::env(MACRO_TAPS)] && $::env(MACRO_TAPS) ne ""} {
  set macro_taps $::env(MACRO_TAPS)
}
if {$macro_taps ni {root spread driver}} {
  error "MACRO_TAPS is root, spread or driver, not $macro_taps"
}
set direct_um ""
if {[info exists ::env(MACRO_TAP_DIRECT_UM)] && $::env(MACRO_TAP_DIRECT_UM) ne ""} {
  if {$macro_taps ne "driver"} {
    error "MACRO_TAP_DIRECT_UM needs MACRO_TAPS = driver"
  }
  set direct_um $::env(MACRO_TAP_DIRECT_UM)
}
set tap_step 0
if {$macro_taps ne "root"} {
  set tap_step [expr {round(4 * 0.27 * $dbu)}]
  if {2 * $tap_y > [[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]} {
    set tap_step [expr {-$tap_step}]
  }
  puts [format "Macro taps %s beside the root at (%.1f, %.1f), four rows apart toward the band" \
    [expr {$macro_taps eq "driver" ? "behind a driver" : "spread"}] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
}
puts [format "Macro branches start at %s, %.1f ps at FF" [$tap getName] $tap_arrival]

proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set root_net $tap
if {$macro_taps eq "driver"} {
  set driven [odb::dbNet_create $block clknet_macro_driver]
  $driven setSigType CLOCK
  place_buffer clkbuf_macro_driver [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] $tap_x $tap_y $tap $driven
  set tap $driven
}
set branches {}
set index 0
foreach entry $::macro_clock_pins {
  set macro [$block findInst [lindex $entry 0]]
  set registers [input_registers $macro]
  set earliest ""
  foreach register $registers {
    set arrival [clock_arrival [$register getName]/CLK fast]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }

  set halo [expr {$dbu / 2}]
  if {[$macro getHalo] ne "NULL"} {
    set halo [expr {$halo + [[$macro getHalo] xMin]}]
  }
  set pin [$macro findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$macro_buffer getHeight])}]

  # repeaters
  set length [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
  set segments [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  set net [odb::dbNet_create $block clknet_macro_${index}_0]
  $net setSigType CLOCK
  set source $tap
  if {$direct_um ne "" && $length > $direct_um} {
    set source $root_net
  }
  place_buffer clkbuf_macro_${index}_tap $feeder_buffer $tap_x [expr {$tap_y + $index * $tap_step}] $source $net
  for {set step 1} {$step < $segments} {incr step} {
    set next [odb::dbNet_create $block clknet_macro_${index}_$step]
    $next setSigType CLOCK
    set step_x [expr {$tap_x + ($x - $tap_x) * $step / $segments}]
    set step_y [expr {$tap_y + ($y - $tap_y) * $step / $segments}]
    place_buffer clkbuf_macro_${index}_repeater_$step $feeder_buffer $step_x $step_y $net $next
    set net $next
  }
  set branch [odb::dbNet_create $block clknet_macro_$index]
  $branch setSigType CLOCK
  set last [place_buffer clkbuf_macro_$index $pin_buffer $x $y $net $branch]
  $pin connect $branch
  lappend branches [list $macro $last $earliest]
  puts [format "Macro %s: %d input registers from %.1f ps at FF, %.0f um from the root, %d repeaters" \
    [$macro getName] [llength $registers] $earliest $length [expr {$segments - 1}]]
  incr index
}

# CONSTRAINTS ON THE BUILT TREE
source [file join [file dirname [info script]] tree_constraints.tcl]
estimate_parasitics -placement

# MACRO ADVANCE AT FF
# A branch that leads by over 60 ps gets one more buffer beside the pin each
# round. One that leads by less than 20 ps is reported and stays.
set added 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach branch $branches {
    lassign $branch macro last earliest
    set macro_arrival [clock_arrival [$macro getName]/clk fast]
    set advance [expr {$earliest - $macro_arrival}]
    puts [format "Round %d macro %s: clock %.1f ps, registers from %.1f ps, advance %.1f ps at FF" \
      $round [$macro getName] $macro_arrival $earliest $advance]
    if {$advance > $max_advance} {
      set input [$last findITerm A]
      set net [$input getNet]
      set padded [odb::dbNet_create $block clknet_macro_pad_$added]
      $padded setSigType CLOCK
      $input disconnect
      set box [$last getBBox]
      place_buffer clkbuf_macro_pad_$added $macro_buffer [$box xMin] [$box yMin] $net $padded
      $input connect $padded
      incr added
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Macro branches padded with $added buffers"

report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew

# SETUP AND HOLD REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

# The macro clock buffers and the repair buffers are new instances, so their
# supply pins join the grid here.
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_latency -corner slow
report_clock_latency -corner fast

write_def $::env(RESULTS_DIR)/4_cts.def
