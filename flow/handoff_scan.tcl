read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set chains 16

# Repair may have put buffers and inverters between two stages of a chain, so
# the trace walks through them and keeps the parity of the inversions.
proc repeater_sense {master} {
  set name [$master getName]
  if {[string match INV* $name] || [string match CKINV* $name]} {
    return 1
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return 0
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every scan input, lockup latch input or scan output port that the net
# reaches through repeaters, as {kind name instance parity}.
proc chain_sinks {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] NULL $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop [$inst getName] $inst $parity]
    } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
      lappend found [list lockup [$inst getName] $inst $parity]
    } else {
      set sense [repeater_sense $master]
      set next [output_net $inst]
      if {$sense ne "" && $next ne "NULL"} {
        lappend found {*}[chain_sinks $next [expr {$parity ^ $sense}]]
      }
    }
  }
  return $found
}

proc element_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  error "scan trace: [$inst getName] drives nothing"
}

# TRACE
set out [open $::env(HANDOFF_CHAINS) w]
puts $out "# chain position kind instance clock_net inversions"
set elements 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan trace: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set parity 0
  set rows {}
  set seen [dict create]
  while 1 {
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] != 1} {
      error "scan trace: chain $chain, [llength $sinks] scan sinks on net [$net getName]: [lmap sink $sinks {lindex $sink 1}]"
    }
    lassign [lindex $sinks 0] kind name inst parity
    if {$kind eq "port"} {
      set scan_out $name
      break
    }
    if {[dict exists $seen $name]} {
      error "scan trace: chain $chain loops at $name"
    }
    dict set seen $name 1
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "-" : [$clock getName]}]
    lappend rows [list $kind [string map {\\ {}} $name] $clock_name $parity]
    lassign [element_output $inst] net inverting
    set parity [expr {$parity ^ $inverting}]
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "scan trace: chain $chain from scan_in\[$chain\] ends at $scan_out"
  }

  set flops [llength [lsearch -all -index 0 $rows flop]]
  set latches [llength [lsearch -all -index 0 $rows lockup]]
  puts $out "chain $chain scan_in\[$chain\] $scan_out flops $flops lockups $latches out_inversions $parity"
  set position 0
  foreach row $rows {
    puts $out "$chain $position [join $row { }]"
    incr position
  }
  incr elements $flops
  incr lockups $latches
}
close $out

# Every scan flop of the design must sit on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan trace: $elements flops and $lockups lockup latches on $chains chains, $scan_flops scan flops in the design"
if {$elements != $scan_flops} {
  error "scan trace: [expr {$scan_flops - $elements}] scan flops are on no chain"
}
