# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
KIT ?= $(FLOW_HOME)/platforms/asap7
COUPLING_CLASSES ?=
SYNTH_VTS ?= LVT SLVT
DESIGN_JSON ?= design.json

design = python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))'
TOP := $(shell $(call design,design["top"]))
RTL_FILES := $(shell $(call design," ".join(design["files"])))
INCLUDE_DIRS := $(shell $(call design," ".join(design.get("inc", []))))
CLOCK_PS := $(shell $(call design,round(design["clocks"][0]["period_ns"] * 1000)))

# The behavioural clock gate and the macro model are for simulation only
SYNTH_FILES := $(filter-out %/icc_clock_gate.sv rtl/models/%,$(RTL_FILES)) flow/icc_clock_gate_cell.sv
SYNTH_PARAMS := $(if $(COUPLING_CLASSES),COUPLING_CLASSES=$(COUPLING_CLASSES))

export ICC_BUILD := $(BUILD)
export ICC_TOP := $(TOP)
export ICC_SDC := constraints/icc_flow.sdc
export ICC_THREADS := $(THREADS)
export FLOW_HOME KIT
export TMPDIR := /tmp

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# STAGE RUNNER
# A stage runs again only when the content of its inputs or its command changes, so an old build beside a fresh
# checkout is reused. A checkpoint other than a database or a netlist adds its extension to the log's name, so
# that 7_route.spef, say, keeps 7_route.log. The stamp beside the checkpoint holds the hash; it is removed before the stage runs, so a
# failed stage never looks finished. reports/stage_times.txt takes a line per stage run: its wall time and the first 16 hex digits of
# the checkpoint's SHA-256 and of its stamp, so that two builds can be compared stage by stage. $(1) checkpoint, $(2) inputs, $(3) command.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@stamp=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1) $(1).sha256; \
	  log=$(BUILD)/logs/$(basename $(notdir $(1)))$(if $(filter-out .odb .v,$(suffix $(1))),_$(subst .,,$(suffix $(1)))).log; \
	  echo "$(notdir $(1)): $(3)"; \
	  start=$$(date +%s); \
	  if ! $(3) > $$log 2>&1; then tail -n 40 $$log; echo "$(notdir $(1)) failed, see $$log"; exit 1; fi; \
	  [ -f $(1) ] || { echo "$(notdir $(1)) was not written, see $$log"; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(notdir $(1)) $$seconds s sha256 $$(sha256sum $(1) | cut -c1-16) stamp $$(echo $$stamp | cut -c1-16)" | tee -a $(BUILD)/reports/stage_times.txt; \
	  echo "$$stamp" > $(1).sha256; \
	fi
endef

.PHONY: synth scan floorplan pdn global-place scan-stitch place ci-flow check-gpl check-floorplan check-place check-place-floorplan

# STAGES
synth:
	$(call stage,$(BUILD)/1_synth.v,$(DESIGN_JSON) $(SYNTH_FILES) flow/synth.tcl flow/spares.tcl,\
	  ICC_FILES="$(SYNTH_FILES)" ICC_INCLUDE="$(INCLUDE_DIRS)" ICC_PARAMS="$(SYNTH_PARAMS)" \
	  ICC_CLOCK_PS=$(CLOCK_PS) ICC_SYNTH_VTS="$(SYNTH_VTS)" yosys -c flow/synth.tcl)

scan: synth
	$(call stage,$(BUILD)/1_1_scan.v,$(BUILD)/1_synth.v flow/scan_swap.tcl flow/load.tcl $(ICC_SDC),\
	  $(OPENROAD) flow/scan_swap.tcl)

# B0 takes its floorplan from A0's database with a script of its own (flow/b0.mk)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?= flow/floorplan.tcl flow/pins.tcl
# Highest share of the sites (in percent) that global placement may fill beside the notch's inner corner; 100
# leaves the corner as the rest of the core (see flow/global_place.tcl). B0 sets its own (flow/b0.mk).
CORNER_SCREEN ?= 100

floorplan: scan
	$(call stage,$(BUILD)/2_floorplan.odb,$(BUILD)/1_1_scan.v $(FLOORPLAN_INPUTS),\
	  ICC_NETLIST=$(BUILD)/1_1_scan.v $(OPENROAD) $(FLOORPLAN_SCRIPT))

pdn: floorplan
	$(call stage,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb flow/pdn.tcl flow/notch.tcl,\
	  $(OPENROAD) flow/pdn.tcl)

global-place: pdn
	$(call stage,$(BUILD)/4_1_gpl.odb,$(BUILD)/3_pdn.odb flow/global_place.tcl flow/spares.tcl flow/notch.tcl flow/load.tcl $(ICC_SDC),\
	  ICC_CORNER_SCREEN=$(CORNER_SCREEN) $(OPENROAD) flow/global_place.tcl)

scan-stitch: global-place
	$(call stage,$(BUILD)/4_2_scan.odb,$(BUILD)/4_1_gpl.odb flow/scan_stitch.tcl flow/load.tcl,\
	  $(OPENROAD) flow/scan_stitch.tcl)

place: scan-stitch
	$(call stage,$(BUILD)/4_place.odb,$(BUILD)/4_2_scan.odb flow/place.tcl flow/mirror.tcl flow/load.tcl $(ICC_SDC),\
	  $(OPENROAD) flow/place.tcl)

# CHECKS
# check.tcl fails on an unconstrained endpoint, a name in the SDC that matches nothing, a macro off the core or
# over another, or a supply net that is not connected. check_floorplan.tcl holds the placed design to the
# floorplan targets.
check-gpl: scan-stitch
	ICC_CHECK_ODB=$(BUILD)/4_2_scan.odb $(OPENROAD) flow/check.tcl

check-floorplan: scan-stitch
	$(OPENROAD) -db $(BUILD)/4_2_scan.odb flow/check_floorplan.tcl

check-place: place
	ICC_CHECK_ODB=$(BUILD)/4_place.odb ICC_CHECK_LEGAL=1 $(OPENROAD) flow/check.tcl

# Registers lie on rows only after legalization, so their distance to the spare cells is judged there
check-place-floorplan: place
	$(OPENROAD) -db $(BUILD)/4_place.odb flow/check_floorplan.tcl

ci-flow: check-gpl check-floorplan check-place-floorplan
