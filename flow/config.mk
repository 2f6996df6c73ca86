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
export CORE_MAX_ASPECT = 1.3
export KEY_CHANNEL = 23
export MACRO_CHANNEL = 12
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Port budgets follow the tree, so the SDC is read again after it and repair
# runs there instead of inside the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_CLK_ROUTING_LAYER = M5

# REPORTS
export SKIP_REPORT_METRICS = 1
