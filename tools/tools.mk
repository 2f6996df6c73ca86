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
# The stock flow runs on the layout tool through OPENROAD_EXE. The repair on
# the routed design is the layout tool's own command, so its hook lives here.
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(ROUTED_REPAIR_HOOK))
PNR_SCRIPT = $(PNR_EXE) -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# The netlist of the last stage against the RTL, guided by the synthesis stages.
define EQUIV_RECIPE
	$(PYTHON) tools/equiv.py $(FLOW_RESULTS)/$(GATE_STAGE).v $(BUILD)/equiv $(dir $(SYNTH_NETLIST))stages
endef

# NETLIST SIMULATION
# Both benches take the netlist of the last stage unless NETLIST names another.
NETLIST ?= $(FLOW_RESULTS)/$(GATE_STAGE).v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

.PHONY: scan-sim xprop-sim svf-sim bench-sim

scan-sim:
	$(PYTHON) tools/netlist_sim.py scan $(NETLIST) $(BUILD)/sim/scan $(SCAN_CHAINS)

xprop-sim:
	$(PYTHON) tools/netlist_sim.py xprop $(NETLIST) $(BUILD)/sim/xprop

# BIST through the TAP from the SVF file, on a good part, on one with a
# transition fault in replay buffer macro 22 and on one with an idempotent
# coupling between two bits of a word of value heap macro 16, which only
# background 4 finds. Every run goes ahead even when one before it fails, and
# the target fails if any does.
SVF_FILE ?= tests/cases/bist.svf
SVF_FAULT ?= u_page.u_replay.gen_slot[1].gen_macro[0].u_sram.u_macro:tfr:200:100
SVF_FAULT_STATUS ?= 22:200:0:1
SVF_COUPLING ?= u_page.u_heap.gen_macro[0].u_sram.u_macro:cfid:77:48:77:47:rise:1
SVF_COUPLING_STATUS ?= 16:77:4:2

svf-sim:
	status=0; \
	$(PYTHON) scripts/bist_svf.py --check $(SVF_FILE) || status=1; \
	$(PYTHON) tools/netlist_sim.py svf $(NETLIST) $(BUILD)/sim/svf_good $(SVF_FILE) || status=1; \
	$(PYTHON) tools/netlist_sim.py svf $(NETLIST) $(BUILD)/sim/svf_fault $(SVF_FILE) \
	  '+sram_fault=$(SVF_FAULT)' '+expect_fail=$(SVF_FAULT_STATUS)' || status=1; \
	$(PYTHON) tools/netlist_sim.py svf $(NETLIST) $(BUILD)/sim/svf_coupling $(SVF_FILE) \
	  '+sram_fault=$(SVF_COUPLING)' '+expect_fail=$(SVF_COUPLING_STATUS)' || status=1; \
	exit $$status

# DEF FROM THE LAYOUT DATABASE
# The layout tool's database reads only in the layout tool, so every stage
# that the checks or pictures need is also written as DEF.
define WRITE_DEF_RECIPE
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) $(FLOW_HOME)/scripts/write_def.tcl
endef

# RTL BENCH
# Every run of design.json in the simulator, beside the sign-off command's own.
bench-sim:
	$(PYTHON) tools/bench_sim.py $(BUILD)/sim/bench
