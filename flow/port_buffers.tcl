# PORT BUFFERS
# Every signal port meets exactly one buffer, and the port's net is left alone
# from here on. Timing-driven placement may drop the buffer of a late input and
# hang logic on the port itself (s_axis_tuser[0] in the first layout of release
# 1.1), which sign-off fails.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]

proc is_buffer {iterm pin} {
  expr {[[$iterm getMTerm] getName] eq $pin && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]}
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk tck}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lassign {A Y} outer_pin inner_pin
  } else {
    lassign {Y A} outer_pin inner_pin
  }
  if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0] $outer_pin]} {
    $net setDoNotTouch 1
    incr kept
    continue
  }

  # A new buffer takes the port's net, and the cells that were on it move
  # behind the buffer. The net is marked only once it is rewired.
  set inner [odb::dbNet_create $block port_net_$added]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
  [$buffer findITerm $outer_pin] connect $net
  [$buffer findITerm $inner_pin] connect $inner
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  puts "Port buffer: [$bterm getName] meets [llength $iterms] cells, buffered by port_buffer_$added"
  incr added
}
puts "Port buffers: $kept ports kept their buffer, $added got a new one"
global_connect
