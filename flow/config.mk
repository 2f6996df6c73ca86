FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = stavanger_dict
export DESIGN_NICKNAME = stavanger_dict
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step (SYNTH_NETLIST_FILES on
# the command line), timed at the slow corner with all three thresholds.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(STAVANGER_SDC)

# CORNERS
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# FLOORPLAN
# Core size from the synthesized area, macro rows and pins by query.
export CORE_TARGET_UTILIZATION = 63
# Core height at RTL freeze (run r17): 1,046 rows, die 321.5 x 284.6 um.
export FROZEN_CORE_HEIGHT = 282.42
export CORE_MAX_ASPECT = 1.3
export KEY_CHANNEL = 23
export MACRO_CHANNEL = 12
export MACRO_STACK_GAP = 1.08
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The derivative for a narrow slot (OUTLINE=narrow) takes its die width from
# the slot and its core height, at the same utilization, from the netlist of
# the 1.175 GHz grade, frozen at the first floorplan of the derivative (run
# n01: 1,248 rows, die 265.95 x 339.12 um). Seven
# of its 256x128 and 256x64 columns stand in the band (flow/floorplan.tcl).
# The tier stands a 5.4 um corridor below the north row, where the wires of
# the row channels that it closes turn (run n12).
ifeq ($(OUTLINE),narrow)
export OUTLINE_DIE_WIDTH = 266
export FROZEN_CORE_HEIGHT = 336.96
export MACRO_ARRANGEMENT ?= east_channel
export TIER_CORRIDOR ?= 5.4
endif
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# Release 1.2's pins for both grades: placed by the netlist, the 1.175 GHz
# grade's pins moved with the RTL of 9d53528 (r37).
ifneq ($(OUTLINE),narrow)
export PIN_PLACEMENT = $(FLOW_SCRIPTS)/pins.tcl
endif
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# BUMPS AND MESH
# Each rail's bumps lie on a 50 um grid with 16 um pads, VSS at (50i, 50j) and
# VDD at (25 + 50i, 25 + 50j) in block coordinates. The M8 and M9 mesh has
# seven 2 um straps of each rail per bump pitch. The power sources of the
# sign-off configuration are written from the same numbers.
export BUMP_PITCH = 50
export VDD_BUMP_OFFSET = 25
export BUMP_PAD = 16
export MESH_WIDTH = 2.0
export MESH_STRAPS = 7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/channel_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Port budgets follow the tree, so the SDC is read again after it and repair
# runs there instead of inside the stock step. The skew bound keeps the tree
# builder from spending skew on timing. The wide buffers near the root take
# about 40 ps off the insertion delay against a BUFx12 tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# In the narrow outline the cells stand about 15% denser and a clock gate's
# registers spread over the tier's channels, where a BUFx4 leaf driving them
# set the latest insertion (run n08). Its tree starts its leaves at BUFx8.
# Its root buffer stands at the clock pin on the die's edge, where the root
# and 26 macro taps together dropped 3.3% (run n09), and taps spread down the
# trunk slowed it (n13). The taps of macros within 250 um of the root stand
# behind one BUFx24 beside it, spread four rows apart; the farther ones, the
# south row's, tap the root net itself so as not to lag (flow/cts.tcl, n18).
ifeq ($(OUTLINE),narrow)
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export MACRO_TAPS = driver
export MACRO_TAP_DIRECT_UM = 250
endif
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 30 -max_slew 60
# The derivative's root drives its trunk, 89 um down the index channel, and
# the 26 macro taps spread down it: a BUFx24 root takes 5 ps off (run n16).
ifeq ($(OUTLINE),narrow)
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx24_ASAP7_75t_SL -max_skew 30 -max_slew 60
endif
# Hold is repaired to 0 ps on the estimates before routing, and to the margin
# of the specification on the routed design. Just under 0 keeps the repair
# from padding ends that already meet.
export HOLD_SLACK_MARGIN = -0.5
export SETUP_SLACK_MARGIN = 0
# In the narrow outline the repair aims at the target of +20 ps: at 0 it left
# five stream input ends between +14.7 and +30.4 ps at sign-off (run n09).
ifeq ($(OUTLINE),narrow)
export SETUP_SLACK_MARGIN = 20
endif

# ROUTING
# Clock wires on M5 to M7, signals on M2 to M7. M8 and M9 carry power only.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl
export ROUTE_OVERFLOW_LIMIT ?= 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# ROUTED REPAIR
# Hold and setup are repaired once more on the routed design, timed on an
# extraction with sign-off's rules and via resistances, with the port budgets
# read again against the routed tree as sign-off reads them. The constraints
# saved at the tree count from a reference register whose arrival moves with
# repair and routing: on r36 the repair read a stream input end 6 ps better
# than sign-off, stopped at +5.0 ps and left -0.4 ps. Setup aims at the
# grade's target.
export EXTRACTION_TCL = $(FLOW_SCRIPTS)/extraction.tcl
export TREE_CONSTRAINTS_TCL = $(FLOW_SCRIPTS)/tree_constraints.tcl
export ROUTED_HOLD_MARGIN = 6
export ROUTED_SETUP_MARGIN = 20
export ROUTED_REPAIR_ROUNDS = 3

# The 1.25 GHz grade's routed extraction read hold at FF up to 6.6 ps above
# sign-off's (run r29, ends under 40 ps), so its margin is 7 ps.
ifeq ($(GRADE),1250)
export ROUTED_HOLD_MARGIN = 7
export ROUTED_SETUP_MARGIN = 10
endif

# SLEW ECO
# flow/eco_slew.tcl upsizes the driver of each pin that the routed database,
# on the same extraction, has over its slew limit. Each driver is upsized until
# its pin is 10% under the limit, since sign-off's extraction read r38's worst
# pin within 3% of this one's (354 ps against 363 ps).
export ECO_SLEW_MARGIN = 10

# REPORTS
export SKIP_REPORT_METRICS = 1
