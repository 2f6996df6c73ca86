SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
THREADS ?= 4

# SYNTHESIS
# Recipe for the netlist named by $(SYNTH_NETLIST); flow.mk sets the target.
define SYNTH_RECIPE
	mkdir -p $(dir $(SYNTH_NETLIST))
	$(SYNTH_EXE) tools/synth.tcl $(SYNTH_NETLIST) $(SDC) $(THREADS) $(RTL_FILES) \
	  > $(dir $(SYNTH_NETLIST))synth.log 2>&1 || (tail -20 $(dir $(SYNTH_NETLIST))synth.log; exit 1)
endef

# LAYOUT
# The stock flow runs on the layout tool through OPENROAD_EXE.
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
PNR_SCRIPT = $(PNR_EXE) -no_splash -threads $(THREADS) -exit
