BUILD ?= build
RTL_FILES ?= $(wildcard rtl/*.sv)
SDC = constraints/stavanger_dict.sdc
SYNTH_BUILD ?= $(BUILD)
SYNTH_NETLIST = $(SYNTH_BUILD)/synth/stavanger_dict.v
FLOW_WORK = $(abspath $(BUILD)/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/stavanger_dict/base
FLOORPLAN_HOOKS = $(addprefix flow/,outline.tcl floorplan.tcl scan_swap.tcl pdn.tcl supply_pins.tcl layer_rc.tcl)
ifneq ($(OUTLINE),narrow)
FLOORPLAN_HOOKS += flow/pins.tcl
endif

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. SDFH stays free so that repair can size
# the scan flops, and the rest is the platform's own list, but for the hold
# cells HB1xp67 to HB4xp67, which its *xp* pattern also bars. HB4xp67 gives the
# delay of three BUFx2 in the area of one BUFx4.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) STAVANGER_SDC=$(abspath $(SDC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_ARGS)

.PHONY: synth floorplan place groute cts route final

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl
	$(SYNTH_RECIPE)

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/config.mk $(FLOORPLAN_HOOKS)
	$(ORFS) do-floorplan

# PIN PLACEMENT
# Both grades place their pins from flow/pins.tcl (PIN_PLACEMENT in
# flow/config.mk), so that both drop into release 1.2's slot. pin-placement
# writes the file from the 1.175 GHz grade's placed design, and
# pin-placement-check fails when that layout's pins are not the file's.
PIN_FILE = flow/pins.tcl
PIN_COUNT = 627

define PIN_LIST_RECIPE
	test "$(GRADE)" = 1175
	rm -f $(BUILD)/pins.tcl
	PIN_OUTPUT=$(abspath $(BUILD)/pins.tcl) $(ORFS) run RUN_SCRIPT=$(abspath scripts/write_pins.tcl) \
	  RUN_LOG_NAME_STEM=write_pins > $(BUILD)/write_pins.log 2>&1 || (tail -5 $(BUILD)/write_pins.log; exit 1)
	{ echo "# Pins of the 1.175 GHz grade, written by make pin-placement from its placed design."; \
	  grep '^place_pin ' $(BUILD)/pins.tcl | grep -v -e '-pin_name VDD ' -e '-pin_name VSS '; } > $(1)
	test $$(grep -c '^place_pin ' $(1)) -eq $(PIN_COUNT)
endef

.PHONY: pin-placement pin-placement-check

pin-placement: $(FLOW_RESULTS)/3_place.odb
	$(call PIN_LIST_RECIPE,$(PIN_FILE))

pin-placement-check: $(FLOW_RESULTS)/3_place.odb
	$(call PIN_LIST_RECIPE,$(BUILD)/pins.current.tcl)
	diff $(PIN_FILE) $(BUILD)/pins.current.tcl
	@echo "pin placement: $(PIN_FILE) holds the pins of this layout"

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/channel_blockages.tcl
	$(ORFS) do-place

# First global route on the placed design, to judge congestion before the tree.
groute: $(FLOW_RESULTS)/3_groute.odb

$(FLOW_RESULTS)/3_groute.odb: $(FLOW_RESULTS)/3_place.odb flow/groute.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/groute.tcl) RUN_LOG_NAME_STEM=3_groute

# CLOCK TREE
CTS_HOOKS = $(addprefix flow/,cts_prepare.tcl cts.tcl tree_constraints.tcl)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.def

ROUTE_HOOKS = $(addprefix flow/,route_layers.tcl route_check.tcl extraction.tcl tree_constraints.tcl) \
  $(ROUTED_REPAIR_HOOK)

# The router's database is 5_3_fillcell.odb. The slew ECO (flow/eco_slew.tcl)
# reads it and writes 5_route.odb only where a pin is over its slew limit.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS) flow/eco_slew.tcl
	$(ORFS) do-route
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_slew.tcl) RUN_LOG_NAME_STEM=5_4_eco_slew \
	  > $(FLOW_WORK)/5_4_eco_slew.txt 2>&1 || (tail -20 $(FLOW_WORK)/5_4_eco_slew.txt; exit 1)
	grep '^ECO ' $(FLOW_WORK)/5_4_eco_slew.txt

# FINISHING
# Metal fill, the final report (which writes 6_final.def) and the GDS merge.
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/5_route.def

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# DEF COPIES
# The checks and pictures read DEF, since the layout tool's database is its own.
# The global route step writes the placed design, and the clock tree step and
# the final report write theirs.
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_groute.odb
	test -f $@

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/4_cts.odb
	test -f $@

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_route.odb
	$(WRITE_DEF_RECIPE)

# CLOCK REPORT
# Insertion delay and skew at SS and FF in func and bist, and each macro's clock
# lead and hold buffers at FF, on the final layout with its extracted parasitics.
CLOCK_REPORT = $(BUILD)/clock
.PHONY: clock-report

clock-report: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(CLOCK_REPORT)
	status=0; for mode in func bist; do for corner in slow fast; do \
	  CLOCK_DEF=$< CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef CLOCK_CORNER=$$corner SIGNOFF_MODE=$$mode \
	  openroad -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	  > $(CLOCK_REPORT)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|note|$$mode )' $(CLOCK_REPORT)/$$mode.$$corner.log; \
	done; done; exit $$status

# PICTURES
# The routed layout for the run record and, for the 1.175 GHz grade in the
# base outline, the README, and the congestion of the first global route over
# the placement it was routed on, drawn from the DEF with KLayout's Python
# module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_RUN ?= latest
CONGESTION_REPORT = $(FLOW_WORK)/reports/asap7/stavanger_dict/base/3_groute_congestion.rpt
.PHONY: pictures

pictures: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/3_place.def
	mkdir -p runs/pictures
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 $(FLOW_RESULTS)/6_final.def \
	  runs/pictures/$(PICTURE_RUN)_final_layout.png 600
	if [ "$(GRADE)" = 1175 ] && [ -z "$(OUTLINE)" ]; then cp runs/pictures/$(PICTURE_RUN)_final_layout.png doc/layout.png; fi
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 $(FLOW_RESULTS)/3_place.def \
	  runs/pictures/$(PICTURE_RUN)_placement_congestion.png 600 $(CONGESTION_REPORT)
