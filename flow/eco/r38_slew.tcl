# ECO on the routed database of r38 (1.25 GHz grade, layout of e888e5b, rebuilt
# byte for byte at 0dce869): the two pins that the flow gate counts over the
# slew limit at SS are driven by BUFx3_ASAP7_75t_R repeaters. Both are upsized
# to BUFx6f_ASAP7_75t_R in place, the fillers are taken out and put back, and
# only the nets that the edit touches are routed again.
#
# The first form of the slew ECO, outside the build and CI. The flow's own
# stage, flow/eco_slew.tcl, replaces it and finds the pins itself. This file
# ran once, on 6_1_fill.odb of r38 in a clone of 3164d51 with the file copied
# in (run record "Runs r35 to r38", section "Release run full10 and full10g"):
#   make GRADE=1250 ... run RUN_SCRIPT=flow/eco/r38_slew.tcl (the flow's own
#   invocation, as make flow-gate uses it), with ECO_OUT naming a scratch folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set out $::env(ECO_OUT)
set flow_dir [file join [file dirname [info script]] ..]

# The gate's own extraction and budgets.
proc eco_extract {out name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}
source [file join $flow_dir extraction.tcl]
eco_extract $out before
source [file join $flow_dir tree_constraints.tcl]
puts "before: slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set touched {}
foreach {name cell} {wire32607 BUFx6f_ASAP7_75t_R rebuffer27531 BUFx6f_ASAP7_75t_R} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  puts "$name [[$inst getMaster] getName] -> $cell"
  replace_cell $name $cell
  lappend touched $inst
}
detailed_placement
foreach inst $touched {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "rerouting [$net getName]"
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
check_placement

eco_extract $out after
puts "after: slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
write_db $out/6_1_fill_eco.odb
