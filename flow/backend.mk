# SETTINGS
PYTHON_EXE ?= python3
# Share of M4 to M7 that the global router keeps back for the detailed router
UPPER_LAYER_ADJUSTMENT ?= 0.15
# 1 lets the ECO move registers that hang far from their clock leaf (flow/eco_far_sinks.tcl)
FAR_SINKS ?= 0
# 1 lets the ECO split nets over the slew limit on the extracted route, repair setup and hold in passes timed on
# the extracted wires and keep the router off the notch edges' last track and the spots where it left a marker
# against an obstruction (flow/eco_routed.tcl). B0 took it first (run r09); A0 takes it from run r10 on.
ROUTED_REPAIR ?= 1
VIEWS := $(BUILD)/views
LAYOUT_PICTURE ?= doc/layout.png
PICTURE_DATA := $(BUILD)/8_final_pictures.npz
UNIT_PICTURE ?= $(BUILD)/reports/8_final_units.png
CONGESTION_PICTURE ?= $(BUILD)/reports/8_final_congestion.png
PICTURE_TITLE ?= $(TOP) final
MODE_SDC := constraints/icc_func.sdc constraints/icc_shift.sdc

.PHONY: cts groute route route-spef eco final path-classes gds views lef liberty spef netlist sdc layout-picture check-clocks check-final

# STAGES
cts: place
	$(call stage,$(BUILD)/5_cts.odb,$(BUILD)/4_place.odb flow/cts.tcl flow/clock_tree_check.tcl flow/mirror.tcl flow/report_clocks.tcl flow/backend.tcl flow/load.tcl $(ICC_SDC),\
	  $(OPENROAD) flow/cts.tcl)

groute: cts
	$(call stage,$(BUILD)/6_groute.odb,$(BUILD)/5_cts.odb flow/groute.tcl flow/macro_tracks.tcl flow/backend.tcl flow/load.tcl $(ICC_SDC),\
	  ICC_UPPER_LAYER_ADJUSTMENT=$(UPPER_LAYER_ADJUSTMENT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)

route: groute
	$(call stage,$(BUILD)/7_route.odb,$(BUILD)/6_groute.odb flow/route.tcl flow/keepouts.tcl flow/notch.tcl flow/backend.tcl,\
	  $(OPENROAD) flow/route.tcl)

route-spef: route
	$(call stage,$(BUILD)/7_route.spef,$(BUILD)/7_route.odb flow/extract.tcl flow/load.tcl,\
	  $(OPENROAD) flow/extract.tcl)

# Repair on the extracted route: hold buffers that block setup come out, then setup, hold and slew repair.
eco: route-spef
	$(call stage,$(BUILD)/7_1_eco.odb,$(BUILD)/7_route.odb $(BUILD)/7_route.spef $(BUILD)/reports/7_route_drc.rpt flow/eco.tcl flow/eco_far_sinks.tcl flow/eco_routed.tcl flow/keepouts.tcl flow/notch.tcl flow/report_clocks.tcl flow/backend.tcl flow/load.tcl $(ICC_SDC),\
	  ICC_FAR_SINKS=$(FAR_SINKS) ICC_ROUTED_REPAIR=$(ROUTED_REPAIR) $(OPENROAD) flow/eco.tcl)

# Later rounds: the round before is extracted and timed, and where setup at SS or hold at FF is below zero on
# it, the ECO runs again from there; otherwise the round passes its input on. The ECO's route gives nets new wires
# that its passes could not time (runs r10 and r11), and this is where that shows and is repaired.
ECO_INPUTS := flow/eco.tcl flow/eco_far_sinks.tcl flow/eco_routed.tcl flow/keepouts.tcl flow/notch.tcl flow/report_clocks.tcl flow/backend.tcl flow/load.tcl $(ICC_SDC)
ECO_ROUND = ICC_FAR_SINKS=$(FAR_SINKS) ICC_ROUTED_REPAIR=$(ROUTED_REPAIR) ICC_ECO_SKIP_MET=1 ICC_ECO_STAGE=$(1) \
  ICC_ECO_INPUT=$(BUILD)/$(2).odb ICC_ECO_SPEF=$(BUILD)/$(2).spef ICC_ECO_MARKERS=$(BUILD)/reports/$(2)_drc.rpt $(OPENROAD) flow/eco.tcl
.PHONY: eco-spef eco-2 eco-2-spef eco-3

eco-spef: eco
	$(call stage,$(BUILD)/7_1_eco.spef,$(BUILD)/7_1_eco.odb flow/extract.tcl flow/load.tcl,\
	  ICC_EXTRACT_INPUT=$(BUILD)/7_1_eco.odb ICC_EXTRACT_OUTPUT=$(BUILD)/7_1_eco.spef $(OPENROAD) flow/extract.tcl)

eco-2: eco-spef
	$(call stage,$(BUILD)/7_2_eco.odb,$(BUILD)/7_1_eco.odb $(BUILD)/7_1_eco.spef $(ECO_INPUTS),\
	  $(call ECO_ROUND,7_2_eco,7_1_eco))

eco-2-spef: eco-2
	$(call stage,$(BUILD)/7_2_eco.spef,$(BUILD)/7_2_eco.odb flow/extract.tcl flow/load.tcl,\
	  ICC_EXTRACT_INPUT=$(BUILD)/7_2_eco.odb ICC_EXTRACT_OUTPUT=$(BUILD)/7_2_eco.spef $(OPENROAD) flow/extract.tcl)

eco-3: eco-2-spef
	$(call stage,$(BUILD)/7_3_eco.odb,$(BUILD)/7_2_eco.odb $(BUILD)/7_2_eco.spef $(ECO_INPUTS),\
	  $(call ECO_ROUND,7_3_eco,7_2_eco))

# A metal revision (flow/metal_eco.mk names its base's build in METAL_BASE) takes its final database from the
# change on spare cells, made on the base's final database; every other build from its last ECO round.
ifdef METAL_BASE
FINAL_FROM := 7_4_spare
final: spare-change
else
FINAL_FROM := 7_3_eco
final: eco-3
endif
final:
	$(call stage,$(BUILD)/8_final.odb,$(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/report_clocks.tcl flow/backend.tcl flow/load.tcl $(ICC_SDC),\
	  ICC_FINAL_INPUT=$(BUILD)/$(FINAL_FROM).odb $(OPENROAD) flow/final.tcl)

# The 20 worst setup and hold endpoints of the final timing, grouped by the unit they run between.
path-classes: final
	$(call stage,$(BUILD)/reports/8_final_path_classes.txt,$(BUILD)/reports/8_final_setup_paths.txt $(BUILD)/reports/8_final_hold_paths.txt flow/path_classes.py,\
	  python3 flow/path_classes.py $(BUILD)/reports/8_final_setup_paths.txt $(BUILD)/reports/8_final_hold_paths.txt $(BUILD)/reports/8_final_path_classes.txt)

gds: final
	$(call stage,$(BUILD)/8_final.gds,$(BUILD)/8_final.def flow/gds.py,\
	  $(PYTHON_EXE) flow/gds.py $(TOP) $(BUILD)/8_final.def $(BUILD)/8_final.gds)

layout-picture: gds
	$(call stage,$(LAYOUT_PICTURE),$(BUILD)/8_final.gds flow/layout_picture.py,\
	  $(PYTHON_EXE) flow/layout_picture.py $(TOP) $(BUILD)/8_final.gds $(LAYOUT_PICTURE))

# PICTURES
# Cell units and routed track usage are read from the final database in one OpenROAD run. Each picture is
# also written at half width, with _small added to its name.
.PHONY: picture-data unit-picture congestion-picture

picture-data: final
	$(call stage,$(PICTURE_DATA),$(BUILD)/8_final.odb flow/picture_data.py,\
	  $(OPENROAD) -python flow/picture_data.py $(BUILD)/8_final.odb $(PICTURE_DATA))

unit-picture: picture-data
	$(call stage,$(UNIT_PICTURE),$(PICTURE_DATA) flow/unit_picture.py,\
	  $(PYTHON_EXE) flow/unit_picture.py units $(PICTURE_DATA) $(UNIT_PICTURE) "$(PICTURE_TITLE)")

congestion-picture: picture-data
	$(call stage,$(CONGESTION_PICTURE),$(PICTURE_DATA) flow/unit_picture.py,\
	  $(PYTHON_EXE) flow/unit_picture.py congestion $(PICTURE_DATA) $(CONGESTION_PICTURE) "$(PICTURE_TITLE)")

# CHECKS
# Fails on a port register whose clock arrives outside sign-off's window around the mean, and on a clock
# tree load beyond its reach or a clock pin edge over its bound.
check-clocks: cts
	ICC_CLOCK_ODB=$(BUILD)/5_cts.odb $(OPENROAD) flow/report_clocks.tcl
	ICC_CLOCK_ODB=$(BUILD)/5_cts.odb $(OPENROAD) flow/clock_tree_check.tcl

# The floorplan targets, the clock window on extracted parasitics and the scan flush, on the final layout.
check-final: final path-classes
	$(OPENROAD) -db $(BUILD)/8_final.odb flow/check_floorplan.tcl
	ICC_CLOCK_ODB=$(BUILD)/8_final.odb ICC_CLOCK_SPEF=$(BUILD)/8_final.spef $(OPENROAD) flow/report_clocks.tcl
	$(MAKE) scan-flush SCAN_NETLIST=$(BUILD)/final.v

# HAND-OFF VIEWS
# Each Liberty view is written in a session that holds only its own corner, because with several loaded
# every view gets the slow corner's clock-to-output.
views: gds lef liberty spef netlist sdc unit-picture congestion-picture

lef: final
	$(call stage,$(VIEWS)/$(TOP).lef,$(BUILD)/8_final.odb flow/views.tcl,\
	  ICC_VIEW=lef $(OPENROAD) flow/views.tcl)

liberty: final
	$(call stage,$(VIEWS)/$(TOP)_ss.lib,$(BUILD)/8_final.odb $(BUILD)/8_final.spef flow/views.tcl flow/load.tcl constraints/icc_func.sdc,\
	  ICC_VIEW=ss $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS)/$(TOP)_tt.lib,$(BUILD)/8_final.odb $(BUILD)/8_final.spef flow/views.tcl flow/load.tcl constraints/icc_func.sdc,\
	  ICC_VIEW=tt $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS)/$(TOP)_ff.lib,$(BUILD)/8_final.odb $(BUILD)/8_final.spef flow/views.tcl flow/load.tcl constraints/icc_func.sdc,\
	  ICC_VIEW=ff $(OPENROAD) flow/views.tcl)

# The kit has one set of extraction rules, so every corner takes the same parasitics.
spef: final
	@mkdir -p $(VIEWS)
	for corner in ss tt ff; do cp $(BUILD)/8_final.spef $(VIEWS)/$(TOP)_$$corner.spef; done

netlist: final
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $(VIEWS)/$(TOP).v

sdc:
	@mkdir -p $(VIEWS)
	cp $(MODE_SDC) $(VIEWS)/
