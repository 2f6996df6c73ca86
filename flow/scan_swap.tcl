set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swaps the clk-domain flops for scan flops of the same drive and threshold.
# odb refuses swapMaster between masters with different pins, so each flop is
# built anew under its own name. SI loops back to the flop's own QN until the
# chains are stitched after global placement, which keeps its load realistic.
set swapped 0
foreach cell [all_registers -rise_clock clk -edge_triggered] {
  set old [sta::sta_to_db_inst $cell]
  set master_name [[$old getMaster] getName]
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$old getName]
  set nets [dict create]
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $old rename ${name}__plain
  set new [odb::dbInst_create $block [$db findMaster SDFHx$drive$suffix] $name]
  dict for {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $old
  incr swapped
}

# CLOCK GATES FROM SYNTHESIS
# Synthesis ties the test enable of each clock gate that it infers to a tie-low
# cell. Each takes scan_en instead, as the gates of the RTL do, so that every
# flop behind a gate shifts while scan_en is high.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie ""
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
        set tie [$term getInst]
      }
    }
  }
  if {$tie eq ""} {
    error "clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
}
puts "Scan swap: $retied clock gates from synthesis take scan_en as test enable"

set left 0
foreach cell [all_registers -rise_clock clk -edge_triggered] {
  if {[string match DFFHQN* [get_property [get_lib_cells -of_objects $cell] name]]} {
    incr left
  }
}
puts "Scan swap: $swapped flops now scan flops, $left plain clk flops left"
if {$left > 0} {
  error "scan swap left $left plain flops on clk"
}
