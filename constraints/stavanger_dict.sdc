# MODE
# SIGNOFF_MODE selects the mode, and the layout flow reads the file with none
# set (mode flow: scan_en and test_mode free, so that shift paths also get hold
# repair). Units are ps and fF, as in the ASAP7 libraries.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func bist tap shift capture flow}} {
  error "unknown SIGNOFF_MODE $sdc_mode"
}

# CLOCKS
# The mission period of the speed grade: 851 ps (1.175 GHz) unless
# CLK_PERIOD_PS names another (800 for the 1.25 GHz grade). Scan shift runs at
# 5 ns in both grades.
set mission_period 851
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set mission_period $::env(CLK_PERIOD_PS)
}
if {$mission_period ni {851 800}} {
  error "CLK_PERIOD_PS $mission_period is no speed grade"
}
set clk_period $mission_period
if {$sdc_mode eq "shift"} {
  set clk_period 5000
}
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram models are typical only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST MODE CASES
# The BIST select stays free in every mode. It is a register inside each
# memory wrapper, and with it free both the mission and the BIST paths into
# each macro are timed in func and bist alike, so a case value would only hide
# paths.
switch $sdc_mode {
  func - bist - tap {
    # Mission and BIST operation: scan shift and the test gating are off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift: every scan flop takes its scan input and the macros are gated off.
    # OpenSTA passes no edge through an ICG whose SE is held at 1, so registers
    # behind clock gates show as unclocked in this mode outside sign-off.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture: functional paths at speed with the macros gated off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# PORT ELECTRICALS
# Timing views are written with SDC_NO_DRIVER set, because the model writer
# would count the clock port's driver into every arc. The driver belongs to
# the design that instantiates the block.
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT REFERENCES
# Once the tree is built, port budgets count from the register nearest each
# clock's mean arrival. Both references are taken ahead of every budget, so the
# -max and -min of a port name the same register, and the timer is never
# updated while a port holds only one of its two new bounds.
set clk_reference [at_mean_arrival clk]
set tck_reference [at_mean_arrival tck]

# INPUT STREAM
set s_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_reference -max 340 $s_inputs
set_input_delay {*}$clk_reference -min 0 $s_inputs
set_output_delay {*}$clk_reference -max 340 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set m_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_reference -max 425 $m_outputs
set_output_delay {*}$clk_reference -min 0 $m_outputs
set_input_delay {*}$clk_reference -max 425 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]

# SCAN PINS
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_reference -max $scan_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]

# Every sign-off mode holds scan_en and test_mode by case analysis. They change
# only between shift and capture, while the 5 ns shift clock runs, so the layout
# flow, which leaves them free, times them over five mission cycles.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}

# TAP PINS
set tap_budget [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_reference -max $tap_budget $tap_inputs
set_input_delay {*}$tck_reference -min 0 $tap_inputs
set_output_delay {*}$tck_reference -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_reference -min 0 [get_ports tdo]

# BIST DATA BACKGROUND
# The background registers change only at a switch of background, with no macro
# access and no compare in the cycle after (an assertion in mbist_controller
# checks it), so their paths into the wrappers' write data and comparators get
# two cycles. The hold check stays on the launch edge.
set background_registers [get_cells {u_mbist.bist_pattern*}]
set_multicycle_path -setup 2 -from $background_registers
set_multicycle_path -hold 1 -from $background_registers

# RESET
# rst_n is synchronized by reset_sync on both assertion and release (two
# registers, no asynchronous clear). It takes a zero delay only so that its
# paths have an arrival. They are bounded to one mission clk period in every
# mode and carry no hold check.
set crossing_bound $mission_period
set_input_delay {*}$clk_reference 0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS BETWEEN CLK AND TCK
# BIST start and abort enter clk through sync_2ff, and done enters tck the same
# way. The result fields are held stable while the synchronized done qualifies
# them. Every crossing is bounded to one mission clk period, so that the bits of a field
# settle well inside the two tck cycles of the done synchronizer, and takes no
# hold check because the two clocks are asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# In the layout flow scan_en and test_mode also reach the test enables of the
# TAP's clock gates, where the bound above would give these static pins one
# mission cycle. They keep their five cycles there too.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {5 * $mission_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks tck]
}
