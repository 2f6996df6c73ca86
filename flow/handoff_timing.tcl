foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF THE MODE
# The port drivers stay out of the view. The budgets only place the port
# delays, which the view does not carry.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_NO_DRIVER) 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set corner $::env(HANDOFF_CORNER)
set view stavanger_dict_${mode}_$corner
write_timing_model -library_name $view -cell_name stavanger_dict $::env(HANDOFF_DIR)/$view.lib

# CLOCK INSERTION
# The port budgets count from the clock arrival at the register that the
# resolved SDC of this mode and corner names, so its insertion is written
# beside the view. A top level adds it to an input budget and takes it off an
# output one.
set stream [open $::env(HANDOFF_REFERENCE_SDC)]
set resolved [read $stream]
close $stream
if {![regexp -- {-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $resolved -> pin]} {
  error "no clk reference pin in $::env(HANDOFF_REFERENCE_SDC)"
}
set reference [get_pins $pin]
set stream [open $::env(HANDOFF_DIR)/$view.insertion w]
puts $stream "# clock mode corner reference_pin late_ps early_ps mean_ps"
puts $stream [format "clk %s %s %s %.1f %.1f %.1f" $mode $corner $pin \
  [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] \
  [mean_clock_arrival clk]]
close $stream
