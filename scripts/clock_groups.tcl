# Clock arrival at FF, mode func, of groups of clock pins: the macros of the
# probe banks and the heap, the registers that capture their read data, and the
# compare and allocate registers. Written to find where the hold cells of one
# layout sit against another's (run record "Runs r28 to r34"), not a check.
#
#   GROUPS_LAYOUT  routed database of the layout tool (6_final.odb)
#   GROUPS_SPEF    extraction of the same layout at FF (a sign-off run's)
#   CLK_PERIOD_PS  the grade's period, as for the constraints
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {GROUPS_LAYOUT GROUPS_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "clock groups: $name must name a readable file"
  }
}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                      SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(GROUPS_LAYOUT)
if {[lindex [exec grep -m1 DIVIDER $::env(GROUPS_SPEF)] 1] ne "/"} {
  error "clock groups: the extraction's divider is not /"
}
read_spef $::env(GROUPS_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/stavanger_dict.sdc
set_propagated_clock [all_clocks]
read_spef $::env(GROUPS_SPEF)

# Each group is a pattern on the database's instance names (escapes removed)
# and the clock pin of its cells.
set groups {
  "probe index macros"          {^u_probe\.gen_bank\[\d+\]\.u_bank\.u_index\.u_macro$}   clk
  "probe index read data regs"  {^u_probe\.gen_bank\[\d+\]\.u_bank\.u_index\.rdata\[}    CLK
  "probe key macros"            {^u_probe\.gen_bank\[\d+\]\.u_bank\.u_key\.u_macro$}     clk
  "probe key read data regs"    {^u_probe\.gen_bank\[\d+\]\.u_bank\.u_key\.rdata\[}      CLK
  "heap macros"                 {^u_page\.u_heap\.gen_macro\[\d+\]\.u_sram\.u_macro$}    clk
  "heap read data regs"         {^u_page\.u_heap\.gen_macro\[\d+\]\.u_sram\.rdata\[}     CLK
  "compare cmp_key regs"        {^u_probe\.u_compare\.cmp_key\[}                         CLK
  "allocate merge_key regs"     {^u_probe\.u_allocator\.merge_key\[}                     CLK
  "compare stage_value regs"    {^u_probe\.u_compare\.stage_value\[}                     CLK
}
set names [lmap inst [[ord::get_db_block] getInsts] { string map {\\ {}} [$inst getName] }]
puts [format "%-30s %6s %9s %9s %9s" group pins min_ps mean_ps max_ps]
foreach {label pattern pin} $groups {
  set arrivals {}
  foreach name $names {
    if {[regexp $pattern $name]} {
      set term [sta::find_pin "$name/$pin"]
      if {$term eq "NULL" || $term eq ""} {
        error "clock groups: no pin $name/$pin"
      }
      set arrival [get_property $term arrival_min_rise]
      if {$arrival eq "" || abs($arrival) > 1e9} {
        error "clock groups: $name/$pin has no clock arrival"
      }
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock groups: no clock pin in group $label"
  }
  set sum 0.0
  foreach a $arrivals { set sum [expr {$sum + $a}] }
  puts [format "%-30s %6d %9.1f %9.1f %9.1f" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
