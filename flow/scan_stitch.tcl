set db [ord::get_db]
set block [ord::get_db_block]
set chains 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc net_of {inst pin} {
  [$inst findITerm $pin] getNet
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  $bterm getNet
}

# Synchronizer first stages sample a foreign clock or the raw reset, so no
# chain may end on one.
set foreign [dict create]
foreach cell [all_registers -cells -clock tck] {
  dict set foreign [get_full_name $cell] 1
}

proc first_stage {inst foreign} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    if {[get_full_name $start] eq "rst_n"} {
      return 1
    }
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne "" && [dict exists $foreign [get_full_name $cell]]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan stitch: only $total scan flops"
}

# CHAIN ORDER
# The die is cut into vertical stripes of equal flop count, one chain each.
# A chain runs up the west half of its stripe and down the east half, so both
# ends lie near the scan pins on the south edge. Flops of one clock branch
# (a clock gate output or the root net) are kept together to save lockups.
set flops [lsort -integer -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set path [concat \
    [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]

  set branches [dict create]
  set rank 0
  foreach flop $path {
    set inst [lindex $flop 2]
    set branch [[net_of $inst CLK] getName]
    dict lappend branches $branch [list $rank $inst]
    incr rank
  }
  set ranked {}
  dict for {branch members} $branches {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend ranked [list $mean $members]
  }
  set sequence {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      lappend sequence [lindex $member 1]
    }
  }

  set end [expr {[llength $sequence] - 1}]
  for {set position $end} {$position > 0 && [first_stage [lindex $sequence $position] $foreign]} {incr position -1} {}
  if {$position != $end} {
    set moved [lindex $sequence $position]
    set sequence [lreplace $sequence $position $position]
    lappend sequence $moved
  }
  lappend order $sequence
}

# STITCHING
# SDFH has only QN, so every stage inverts. A DLLx1 on the launching flop's
# clock holds the data for half a cycle wherever the next flop sits on
# another branch of the tree.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position kind instance clock_net"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set previous_clock ""
  set position 0
  foreach inst [lindex $order $chain] {
    set clock [net_of $inst CLK]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      set box [$launching getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain $position lockup $name [$previous_clock getName]"
      incr lockups
    }
    reconnect $inst SI $previous
    puts $chain_file "$chain $position flop [string map {\\ {}} [$inst getName]] [$clock getName]"
    set previous [net_of $inst QN]
    set previous_clock $clock
    set launching $inst
    incr position
  }

  # The RTL ties scan_out low until the chains exist. Drop the tie and drive
  # the port from the last flop.
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm isInputSignal}] 0]
    if {[llength $sinks] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
}
close $chain_file

set lengths [lmap sequence $order {llength $sequence}]
puts [format "Scan stitch: %d flops in %d chains of %d to %d, %d lockup latches" \
  $total $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]

# Lockup latches are new instances, so their supply pins join the grid here.
global_connect

source [file join [file dirname [info script]] port_buffers.tcl]
