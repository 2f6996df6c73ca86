SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP = stavanger_dict

# SPEED GRADES
# GRADE=1175 (the default, 0.851 ns) or GRADE=1250 (0.800 ns): the same RTL,
# outline and pins, each grade with its own sign-off configuration, clock
# period and build folder. The SDC and the layout settings read the period
# and the grade from the environment.
GRADE ?= 1175

# DERIVATIVE
# OUTLINE=narrow: the 1.175 GHz grade's netlist, constraints and targets in a
# die at most 270 um wide, for a slot at a 300 um pitch. It has its own
# sign-off configuration and build folder, and takes the netlist from the
# 1.175 GHz grade's build. With OUTLINE unset, every step is the released one.
OUTLINE ?=
ifeq ($(OUTLINE),narrow)
ifneq ($(GRADE),1175)
$(error OUTLINE=narrow is a derivative of the 1.175 GHz grade, not of GRADE=$(GRADE))
endif
CONFIG = signoff/$(TOP)_narrow.toml
BUILD ?= build/narrow
SYNTH_BUILD = build
export OUTLINE
else ifneq ($(OUTLINE),)
$(error OUTLINE is narrow or unset, not $(OUTLINE))
endif

ifeq ($(GRADE),1175)
ifeq ($(OUTLINE),)
CONFIG = signoff/$(TOP).toml
endif
BUILD ?= build
export CLK_PERIOD_PS = 851
else ifeq ($(GRADE),1250)
CONFIG = signoff/$(TOP)_1250.toml
BUILD ?= build/g1250
export CLK_PERIOD_PS = 800
else
$(error GRADE is 1175 or 1250, not $(GRADE))
endif
export GRADE
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Placement and routing results follow the thread count, so every layout run
# (CI, make signoff and the run records) uses this one.
override THREADS := 4

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include murphi/models.mk

.PHONY: help cases svf model-test function early checks sources flow-gate equiv ci signoff

help:
	@echo "make ci        checks of every landing (the README's test command)"
	@echo "GRADE=1250     with any target: the 1.25 GHz grade (default 1175)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"
	@echo "make handoff   views for chip integration from the signed layout"
	@echo "make model     protocol models (outside CI)"
	@echo "make cases     regenerate the bench vectors from the reference model"
	@echo "make svf       regenerate the BIST test sequence (SVF)"

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# BIST SEQUENCE FOR THE TESTER
svf:
	$(PYTHON) scripts/bist_svf.py tests/cases/bist.svf

# SPEED GRADE CONFIGURATION
# The 1.25 GHz grade's sign-off configuration and design description are
# written from the 1.175 GHz grade's; grade-config-check fails on a stale copy.
.PHONY: grade-config grade-config-check
grade-config:
	$(PYTHON) scripts/grade_config.py

grade-config-check:
	$(PYTHON) scripts/grade_config.py --check

# BENCH AND SIGN-OFF FUNCTION CHECKS
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# FLOW GATE
# Slack, slew and capacitance limits, constraint gaps, macros, supplies, unrouted
# nets and router DRC of the last stage, each a failure unless signoff/pending
# lists it.
GATE_STAGE ?= 5_route

flow-gate: $(FLOW_RESULTS)/$(GATE_STAGE).odb
	mkdir -p $(BUILD)/gate
	-GATE_STAGE=$(GATE_STAGE) $(ORFS) run RUN_SCRIPT=$(abspath scripts/flow_gate.tcl) \
	  RUN_LOG_NAME_STEM=gate_$(GATE_STAGE) > $(BUILD)/gate/$(GATE_STAGE).txt 2>&1
	$(PYTHON) scripts/flow_gate.py $(BUILD)/gate/$(GATE_STAGE).txt $(FLOW_RESULTS) signoff/pending $(GATE_STAGE)

# EQUIVALENCE OF THE LAST NETLIST
equiv: $(FLOW_RESULTS)/$(GATE_STAGE).v
	$(EQUIV_RECIPE)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/signoff/early

checks: $(FLOW_RESULTS)/3_place.def
	status=0; \
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(PNR_SCRIPT) scripts/check_floorplan.tcl || status=1; \
	$(PYTHON) scripts/bump_sources.py --config $(SOURCES_CONFIG) $(FLOW_RESULTS)/3_place.def || status=1; \
	exit $$status

# POWER SOURCES
# The sign-off configuration's feed points, written from the bump rule of
# flow/config.mk and checked against the supply pins of the placed design.
# Each outline has its own: the base's configuration holds those of both
# grades (the 1.25 GHz one is written from it), the derivative's its own.
SOURCES_CONFIG = $(if $(OUTLINE),$(CONFIG),signoff/$(TOP).toml)

sources: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/bump_sources.py --write --config $(SOURCES_CONFIG) $(FLOW_RESULTS)/3_place.def

# EVERY LANDING
ci:
	$(PYTHON) scripts/ci_steps.py

# FULL SIGN-OFF
# The whole sign-off run, then the project's own checks on the final layout.
# The 1.175 GHz grade and its derivative keep release 1.1's power targets
# (scripts/check_power_targets.py).
# Every step runs, and the target fails if any of them failed.
# The release bars compare the main figures with runs/signoff.csv, which a
# run of its own writes (signoff run ... --record) after a change that moves
# them.
SIGNOFF_JOBS = 8

signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/full || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only power -D workload=full_insert --out $(BUILD)/signoff/power_insert || status=1; \
	$(PYTHON) scripts/check_macro_power.py $(BUILD)/signoff/full/power/instances.tsv bist $(GRADE) || status=1; \
	$(PYTHON) scripts/check_macro_power.py $(BUILD)/signoff/power_insert/power/instances.tsv full_insert $(GRADE) || status=1; \
	if [ "$(GRADE)" = 1175 ]; then $(PYTHON) scripts/check_power_targets.py $(basename $(notdir $(CONFIG))) \
	  $(BUILD)/signoff/full/report.json $(BUILD)/signoff/power_insert/report.json signoff/pending || status=1; fi; \
	$(PYTHON) scripts/macro_hold.py $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	CHECK_DEF=$(FLOW_RESULTS)/6_final.def openroad -no_splash -exit scripts/check_vt_share.tcl || status=1; \
	CHECK_DEF=$(FLOW_RESULTS)/6_final.def openroad -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory flow-gate GATE_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory scan-sim xprop-sim svf-sim || status=1; \
	exit $$status
