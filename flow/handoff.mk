HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECKS ?= $(BUILD)/handoff_checks
SIGNOFF_RUN ?= $(BUILD)/signoff/full
HANDOFF_JOBS ?= 3
HANDOFF_MODES = func shift capture bist tap
HANDOFF_CORNERS = ss ff
# func stands for bist and tap as well, whose constraints are the same.
HANDOFF_VIEW_MODES = func shift capture
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Inputs are checked, never made, so that the hand-off cannot start the flow.
HANDOFF_INPUTS = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.def 6_final.gds) \
  $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/FF.spef \
  $(foreach mode,$(HANDOFF_VIEW_MODES),$(SIGNOFF_RUN)/timing/$(mode)/SS/sta.tsv $(SIGNOFF_RUN)/timing/$(mode)/FF/sta.tsv)

# Platform files as the flow itself sees them.
flow_setting = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
HANDOFF_LEFS = $(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)
HANDOFF_LIBS_ss = $(call run_time_libs,$(call flow_setting,SLOW_LIB_FILES))
HANDOFF_LIBS_ff = $(call run_time_libs,$(call flow_setting,FAST_LIB_FILES))

# The kit's clock gates pass the clock to GCLK only under a condition on ENA
# and SE, which the timer cannot evaluate once scan_en is held at 1. The gated
# registers then lose their clock in shift mode and the budgets resolve to
# another reference register. Run-time copies of the sequential libraries
# leave the condition off the GCLK arcs.
HANDOFF_LIBRARY_DIR = $(BUILD)/handoff_libraries
run_time_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBRARY_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_SPEF_ss = $(SIGNOFF_RUN)/parasitics/SS.spef
HANDOFF_SPEF_ff = $(SIGNOFF_RUN)/parasitics/FF.spef
HANDOFF_DRIVER_LIB_ss = $(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(HANDOFF_LIBS_ss))
HANDOFF_DRIVER_LIB_ff = $(filter %INVBUF_RVT_FF_nldm_220122.lib.gz,$(HANDOFF_LIBS_ff))

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stavanger_dict_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),stavanger_dict_$(mode)_$(corner)))
HANDOFF_PORT_SLACKS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_CHECKS)/port_slacks_$(subst stavanger_dict_,,$(view)).tsv)
HANDOFF_FILES = $(HANDOFF_SDCS) $(HANDOFF)/stavanger_dict.gds $(HANDOFF)/stavanger_dict.lef \
  $(HANDOFF)/stavanger_dict.v $(HANDOFF)/stavanger_dict.phys.v $(HANDOFF)/stavanger_dict_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stavanger_dict_$(corner).spef) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(view).lib)

.PHONY: handoff handoff-inputs handoff-files handoff-port-slacks handoff-check

# HAND-OFF
# Views of the routed and signed database, each read back once, then the
# checksum list of the folder.
handoff: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS) $(HANDOFF_LIBRARY_DIR)
	mkdir -p $(HANDOFF) $(HANDOFF_CHECKS) $(HANDOFF_LIBRARY_DIR)
	for lib in $(foreach lib,$(call flow_setting,SLOW_LIB_FILES) $(call flow_setting,FAST_LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))); do \
	  awk '/^ *pin \(/ { pin = $$2 } /^ *timing \(\) *\{/ { group = "timing" } /^ *internal_power \(\) *\{/ { group = "power" } \
	    group == "timing" && pin == "(GCLK)" && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } { print }' \
	    $$lib > $(HANDOFF_LIBRARY_DIR)/$$(basename $$lib) || exit 1; \
	  ! cmp -s $$lib $(HANDOFF_LIBRARY_DIR)/$$(basename $$lib) || { echo "handoff: no clock gate condition in $$lib"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) THREADS=1 handoff-files
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(HANDOFF_JOBS) handoff-check
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) $(addsuffix .insertion,$(HANDOFF_VIEWS)) > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

handoff-inputs:
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing input $$file (set FLOW_RESULTS and SIGNOFF_RUN, or run make signoff)"; status=1; fi; \
	done; exit $$status

handoff-files: $(HANDOFF_FILES) $(HANDOFF_PORT_SLACKS)

handoff-port-slacks: $(HANDOFF_PORT_SLACKS)

# LAYOUT
$(HANDOFF)/stavanger_dict.gds:
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF)/stavanger_dict.lef $(HANDOFF)/stavanger_dict.v $(HANDOFF)/stavanger_dict.phys.v &:
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
	  $(PNR_SCRIPT) flow/handoff_layout.tcl > $(HANDOFF_CHECKS)/layout.log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECKS)/layout.log; exit 1)

$(HANDOFF)/stavanger_dict_scan_chains.txt:
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_CHAINS=$@ \
	  $(PNR_SCRIPT) flow/handoff_scan.tcl > $(HANDOFF_CHECKS)/scan.log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECKS)/scan.log; exit 1)
	grep '^Scan trace' $(HANDOFF_CHECKS)/scan.log

# PARASITICS
# The sign-off run's own extraction, so that the views and the SPEF match the
# figures that were signed. The kit has one set of extraction rules, so both
# corners carry the same values.
$(HANDOFF)/stavanger_dict_%.spef:
	cp $(HANDOFF_SPEF_$*) $@

# CONSTRAINTS
# Each mode at each corner, resolved by the sign-off timer from the final DEF.
define handoff_sdc_rule
$(HANDOFF)/stavanger_dict_$(1)_$(2).sdc:
	HANDOFF_LEFS="$$(HANDOFF_LEFS)" HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" \
	  HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_SPEF=$$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(abspath $(SDC)) HANDOFF_MODE=$(1) HANDOFF_OUT=$$@ \
	  openroad -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log; exit 1)
	grep -q reference_pin $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# TIMING VIEWS
# One session a mode and corner, so that no other corner's delays and no
# other mode's cases leak into a view.
define handoff_view_rule
$(HANDOFF)/stavanger_dict_$(1)_$(2).lib: $(HANDOFF)/stavanger_dict_$(1)_$(2).sdc
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$$(HANDOFF_SPEF_$(2)) HANDOFF_SDC=$(abspath $(SDC)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_REFERENCE_SDC=$$< HANDOFF_DIR=$(HANDOFF) \
	  $$(PNR_SCRIPT) flow/handoff_timing.tcl > $(HANDOFF_CHECKS)/timing_$(1)_$(2).log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECKS)/timing_$(1)_$(2).log; exit 1)
	cat $(HANDOFF)/stavanger_dict_$(1)_$(2).insertion
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(mode),$(corner)))))

# REFERENCE SLACKS
# Each read-back port's own worst setup and hold path, timed flat on the final
# layout with the sign-off run's parasitics and the whole constraints of the
# mode. The sign-off run's table keeps only the worst path of each endpoint,
# which misses a port's own path wherever another startpoint is worse at the
# same register, so the views are read back against these, and these against
# the table.
define handoff_port_slack_rule
$(HANDOFF_CHECKS)/port_slacks_$(1)_$(2).tsv:
	PORT_SLACK_LEFS="$$(HANDOFF_LEFS)" PORT_SLACK_LIBS="$$(HANDOFF_LIBS_$(2))" \
	  PORT_SLACK_DEF=$(FLOW_RESULTS)/6_final.def PORT_SLACK_SPEF=$$(HANDOFF_SPEF_$(2)) \
	  PORT_SLACK_SDC=$(abspath $(SDC)) PORT_SLACK_MODE=$(1) PORT_SLACK_OUT=$$@ \
	  openroad -no_splash -threads 1 -exit scripts/handoff_port_slacks.tcl > $(HANDOFF_CHECKS)/port_slacks_$(1)_$(2).log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECKS)/port_slacks_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_port_slack_rule,$(mode),$(corner)))))

# READ-BACK
# Each view once, by the tool that integration would use. Every check runs,
# and the target fails if any failed. A faster grade must drop into the slot
# of the 1.175 GHz grade, so its abstract is compared with that grade's
# hand-off abstract, which make handoff writes first.
DROP_IN_REFERENCE ?= build/handoff/stavanger_dict.lef

# The chip sets slices side by side at a multiple of the 50 um bump pitch: the
# base outline at 350 um, the narrow derivative at 300 um. The abstract placed
# in eight slots must find every supply pin segment under a pad of its rail.
SLOT_PITCH = $(if $(OUTLINE),300,350)
SLOT_COUNT = 8

handoff-check:
	mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	CHECK_PLATFORM_LEFS="$(HANDOFF_LEFS)" CHECK_LEF=$(HANDOFF)/stavanger_dict.lef CHECK_DEF=$(FLOW_RESULTS)/6_final.def \
	  $(PNR_SCRIPT) scripts/handoff_check_abstract.tcl > $(HANDOFF_CHECKS)/abstract.log 2>&1 || status=1; \
	grep -E '^(abstract|pins|  |obstruction|PASS|FAIL|Error)' $(HANDOFF_CHECKS)/abstract.log || { echo "FAIL abstract: no result"; status=1; }; \
	$(PYTHON) scripts/handoff_check_slots.py $(HANDOFF)/stavanger_dict.lef $(FLOW_RESULTS)/6_final.def \
	  --slot-pitch $(SLOT_PITCH) --count $(SLOT_COUNT) > $(HANDOFF_CHECKS)/slots.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_CHECKS)/slots.log || { echo "FAIL slots: no result"; status=1; }; \
	$(KLAYOUT_PYTHON) scripts/handoff_check_gds.py $(HANDOFF)/stavanger_dict.gds $(FLOW_RESULTS)/6_final.def \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(HANDOFF_CHECKS)/gds.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/gds.log; \
	for mode in $(HANDOFF_VIEW_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  if [ $$corner = ss ]; then driver="$(HANDOFF_DRIVER_LIB_ss)"; else driver="$(HANDOFF_DRIVER_LIB_ff)"; fi; \
	  view=stavanger_dict_$${mode}_$$corner; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$(abspath $(HANDOFF_CHECKS)) CHECK_DRIVER_LIB=$$driver \
	    CHECK_LIB=$(HANDOFF)/$$view.lib CHECK_INSERTION=$(HANDOFF)/$$view.insertion \
	    CHECK_SIGNOFF_FACTS=$(SIGNOFF_RUN)/timing/$$mode/$${corner^^}/sta.tsv \
	    CHECK_PORT_SLACKS=$(HANDOFF_CHECKS)/port_slacks_$${mode}_$$corner.tsv \
	    CHECK_CHAINS=$(HANDOFF)/stavanger_dict_scan_chains.txt \
	    sta -no_splash -exit scripts/handoff_check_timing.tcl > $(HANDOFF_CHECKS)/timing_check_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(port|[sm]_axis|scan_|chain|PASS|FAIL|Error)' $(HANDOFF_CHECKS)/timing_check_$${mode}_$$corner.log \
	    || { echo "FAIL timing view $$mode $$corner: no result"; status=1; }; \
	done; done; \
	if [ "$(GRADE)" != 1175 ]; then \
	  $(PYTHON) scripts/handoff_compare_abstracts.py $(HANDOFF)/stavanger_dict.lef $(DROP_IN_REFERENCE) \
	    > $(HANDOFF_CHECKS)/drop_in.log 2>&1 || status=1; \
	  cat $(HANDOFF_CHECKS)/drop_in.log; \
	fi; \
	exit $$status
