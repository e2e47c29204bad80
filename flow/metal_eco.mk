# METAL REVISIONS A1 AND B1 (release 1.2)
# A1 is A0 and B1 is B0 with the symmetric LLR range, made in metal alone on the spare cells of their release 1.1
# layouts. Each revision's RTL is a patched copy (eco/a1/01_rtl.patch on A0's RTL, and on B0's patched RTL for
# B1), which is synthesized only as the reference of sign-off's equivalence check. Its layout is one change file,
# eco/symmetric_llr.tcl, run by flow/spare_eco.tcl on the base's final database; the revision's final database,
# netlist, extraction and views are then made by the base's scripts in the revision's own build folder.
A1_BUILD := build/a1
B1_BUILD := build/b1
A1_DESIGN := eco/a1/design.json
B1_DESIGN := eco/b1/design.json
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
B1_PATCHES := $(B0_PATCHES) eco/a1/01_rtl.patch $(sort $(wildcard eco/b1/*.patch))
METAL_CHANGE := eco/symmetric_llr.tcl
A1_MAKE = $(MAKE) --no-print-directory BUILD=$(A1_BUILD) DESIGN_JSON=$(A1_DESIGN) METAL_BASE=$(BUILD) THREADS=$(THREADS)
B1_MAKE = $(MAKE) --no-print-directory BUILD=$(B1_BUILD) DESIGN_JSON=$(B1_DESIGN) METAL_BASE=$(B0_BUILD) THREADS=$(B0_THREADS)

.PHONY: spare-change changed-nets change-picture a1-src b1-src a1-bench b1-bench a1-bench-on-a0 b1-bench-on-b0 a1-synth b1-synth a1 b1 a1-views b1-views a1-four-state \
  b1-four-state a1-check-final b1-check-final a1-signoff b1-signoff a1-clean b1-clean

# THE CHANGE ON SPARE CELLS
# In a revision's build folder: the base's final database, rewired by the change file. The stage fails if a cell
# is added, removed, moved or resized, or if the router leaves a marker.
ifdef METAL_BASE
spare-change:
	$(call stage,$(BUILD)/7_4_spare.odb,$(METAL_BASE)/8_final.odb $(METAL_CHANGE) flow/spare_eco.tcl flow/spares.tcl flow/notch.tcl flow/keepouts.tcl flow/backend.tcl flow/load.tcl,\
	  ICC_SPARE_INPUT=$(METAL_BASE)/8_final.odb ICC_SPARE_CHANGE=$(METAL_CHANGE) $(OPENROAD) flow/spare_eco.tcl)

# The nets whose connections or wires differ from the base's final DEF, against those that the change routed again
changed-nets: final
	$(call stage,$(BUILD)/reports/8_final_changed_nets.txt,$(METAL_BASE)/8_final.def $(BUILD)/8_final.def $(BUILD)/reports/7_4_spare_summary.txt flow/changed_nets.py,\
	  python3 flow/changed_nets.py $(METAL_BASE)/8_final.def $(BUILD)/8_final.def $(BUILD)/reports/7_4_spare_summary.txt $(BUILD)/reports/8_final_changed_nets.txt)

# The metal that differs from the base's GDS, over the revision's cells
change-picture: gds picture-data
	$(call stage,$(BUILD)/reports/8_final_change.png,$(PICTURE_DATA) $(METAL_BASE)/8_final.gds $(BUILD)/8_final.gds flow/change_picture.py flow/unit_picture.py,\
	  $(PYTHON_EXE) flow/change_picture.py $(PICTURE_DATA) $(METAL_BASE)/8_final.gds $(BUILD)/8_final.gds $(BUILD)/reports/8_final_change.png "$(PICTURE_TITLE)")
endif

# PATCHED SOURCES
# rtl/, tb/ and tests/ are copied and the patches applied in order; A0's files and B0's patches stay as they are.
a1-src: BUILD := $(A1_BUILD)
a1-src:
	$(call stage,$(A1_BUILD)/src/patches.txt,$(A1_PATCHES) flow/eco_sources.sh $(shell find rtl tb tests -type f | sort),\
	  flow/eco_sources.sh $(A1_BUILD)/src $(A1_PATCHES))

b1-src: BUILD := $(B1_BUILD)
b1-src:
	$(call stage,$(B1_BUILD)/src/patches.txt,$(B1_PATCHES) flow/eco_sources.sh $(shell find rtl tb tests -type f | sort),\
	  flow/eco_sources.sh $(B1_BUILD)/src $(B1_PATCHES))

a1-bench: a1-src
	signoff run signoff/icc_a1.toml --only lock,design,bench --out build/signoff/a1-bench -j $(SIGNOFF_CORES)

b1-bench: b1-src
	signoff run signoff/icc_b1.toml --only lock,design,bench --out build/signoff/b1-bench -j $(SIGNOFF_CORES)

# The revision's bench on its base's synthesized and final netlists, which must fail on the directed cases of -8.
# It is run once for the record and needs the base's build.
a1-bench-on-a0: a1-src
	signoff run signoff/icc_a1.toml --only gatesim -D netlists=icc --out build/signoff/a1-bench-on-a0 -j $(SIGNOFF_CORES)

b1-bench-on-b0: b1-src
	signoff run signoff/icc_b1.toml --only gatesim -D netlists=b0 --out build/signoff/b1-bench-on-b0 -j $(SIGNOFF_CORES)

a1-four-state: a1-src
	DESIGN_JSON=$(A1_DESIGN) FOUR_STATE_SOURCES=$(A1_BUILD)/src FOUR_STATE_BUILD=$(A1_BUILD)/four_state tests/four_state.sh

b1-four-state: b1-src
	DESIGN_JSON=$(B1_DESIGN) FOUR_STATE_SOURCES=$(B1_BUILD)/src FOUR_STATE_BUILD=$(B1_BUILD)/four_state tests/four_state.sh

# LAYOUT
# The revision's synthesis is the reference netlist for equivalence; its layout starts from the base's final database.
a1-synth: a1-src
	$(A1_MAKE) synth

b1-synth: b1-src
	$(B1_MAKE) synth

# The change's detailed route needs about 24 GB (trial run r14t), as much as B0's route, so A1's change waits for
# B0's final database and B1's for A1's GDS, and no two routes run at once under make -j 2.
A1_AFTER ?= b0-final
B1_AFTER ?= a1

a1: a1-synth final $(A1_AFTER)
	$(A1_MAKE) gds

b1: b1-synth b0-final $(B1_AFTER)
	$(B1_MAKE) gds

a1-views: a1
	$(A1_MAKE) views change-picture PICTURE_TITLE="A1, metal-only change on A0"

b1-views: b1
	$(B1_MAKE) views change-picture PICTURE_TITLE="B1, metal-only change on B0"

# CHECKS
# The floorplan targets with the outline frozen, the clock window on extracted parasitics, and the scan flush of
# the revision's final netlist through the base's chains, which the change leaves as they are.
a1-check-final: a1
	$(A1_MAKE) path-classes changed-nets
	ICC_BUILD=$(A1_BUILD) $(OPENROAD) -db $(A1_BUILD)/8_final.odb flow/check_floorplan.tcl
	ICC_BUILD=$(A1_BUILD) ICC_CLOCK_ODB=$(A1_BUILD)/8_final.odb ICC_CLOCK_SPEF=$(A1_BUILD)/8_final.spef $(OPENROAD) flow/report_clocks.tcl
	SCAN_FLUSH_BUILD=$(A1_BUILD)/scan_flush ICC_THREADS=$(THREADS) tests/scan_flush.sh $(A1_BUILD)/final.v $(BUILD)/reports/scan_chains.txt

b1-check-final: b1
	$(B1_MAKE) path-classes changed-nets
	ICC_BUILD=$(B1_BUILD) ICC_UTILIZATION_TARGET=$(B0_UTILIZATION_TARGET) ICC_OUTLINE_FROZEN=1 $(OPENROAD) -db $(B1_BUILD)/8_final.odb flow/check_floorplan.tcl
	ICC_BUILD=$(B1_BUILD) ICC_CLOCK_ODB=$(B1_BUILD)/8_final.odb ICC_CLOCK_SPEF=$(B1_BUILD)/8_final.spef $(OPENROAD) flow/report_clocks.tcl
	SCAN_FLUSH_BUILD=$(B1_BUILD)/scan_flush ICC_THREADS=$(B0_THREADS) tests/scan_flush.sh $(B1_BUILD)/final.v $(B0_BUILD)/reports/scan_chains.txt

# SIGN-OFF
# Both the project's own checks and sign-off run, and the target fails if either fails.
a1-signoff: a1-views a1-four-state
	status=0; \
	$(MAKE) --no-print-directory a1-check-final || status=1; \
	signoff run signoff/icc_a1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

b1-signoff: b1-views b1-four-state
	status=0; \
	$(MAKE) --no-print-directory b1-check-final || status=1; \
	signoff run signoff/icc_b1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

a1-clean:
	rm -rf $(A1_BUILD)

b1-clean:
	rm -rf $(B1_BUILD)
