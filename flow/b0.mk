# SETTINGS
B0_BUILD := build/b0
B0_DESIGN := eco/b0/design.json
B0_PATCHES := $(sort $(wildcard eco/b0/*.patch))
B0_UTILIZATION_TARGET := 56
A0_BUILD ?= build/icc

# B0's stages are A0's, run by a second make in B0's build folder, with A0's build named for the floorplan.
# B0_THREADS sets B0's thread count apart from A0's.
B0_THREADS ?= $(THREADS)
# B0's detailed route waits for A0's last ECO round. Each needs over 21 GB in detailed routing (A0 on eight threads peaked at
# 25.4 GB in route and ECO, B0 on six at 21.7 GB in route and 25.6 GB in ECO, runs r07 and the third B0 attempt),
# so side by side they would need more than a 47 GB machine has. Their earlier stages still run side by side.
B0_ROUTE_AFTER ?= eco-3
B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0_BUILD) DESIGN_JSON=$(B0_DESIGN) A0_BUILD=$(BUILD) THREADS=$(B0_THREADS)

# In B0's build folder the floorplan stage starts from A0's floorplan database, and the floorplan check holds the
# macros to A0's places and the utilization to B0's target.
ifeq ($(BUILD),$(B0_BUILD))
ifneq ($(DESIGN_JSON),$(B0_DESIGN))
$(error $(B0_BUILD) holds B0, so DESIGN_JSON must be $(B0_DESIGN))
endif
FLOORPLAN_SCRIPT := flow/b0_floorplan.tcl
FLOORPLAN_INPUTS := flow/b0_floorplan.tcl flow/load.tcl $(A0_BUILD)/2_floorplan.odb
export ICC_REFERENCE_ODB := $(A0_BUILD)/2_floorplan.odb
# B0 at eight classes left 175 overflows in 125 gcells after global routing with a quarter kept back on
# M4 to M7 (A0's setting until release 1.1), where those layers were 37% used; B0 keeps back 15% there.
UPPER_LAYER_ADJUSTMENT := 0.15
# B0's first sign-off found one history register 54 um from its clock leaf, at 65.6 ps of clock-pin slew at TT
# against 60. B0's ECO moves such registers to a nearer leaf. A0 has no such register (35.1 ps at TT in r09), so
# A0 keeps FAR_SINKS at 0.
FAR_SINKS := 1
# B0's trial with spare cells stopped in global route on one gcell under the notch's inner corner, whose rows were
# filled to 72.6% after the tree (A0: 52.0%; target 62%), mostly by lane registers; see flow/global_place.tcl.
# With a screen at 80% the same rows held 52.2% after the tree, and global route left no congested gcell, with
# setup +20.6 ps and hold +11.3 ps after repair (trial run r13t, second B0 build).
CORNER_SCREEN := 80
export ICC_UTILIZATION_TARGET := $(B0_UTILIZATION_TARGET)
endif

.PHONY: b0 b0-src b0-synth b0-scan b0-floorplan b0-place b0-groute b0-ci-flow b0-final b0-views b0-check-final b0-four-state \
  b0-bench b0-signoff b0-clean

# PATCHED SOURCES
# rtl/, tb/ and tests/ are copied and every patch in eco/b0/ is applied in name order. A0's files stay as they are.
b0-src: BUILD := $(B0_BUILD)
b0-src:
	$(call stage,$(B0_BUILD)/src/patches.txt,$(B0_PATCHES) flow/eco_sources.sh $(shell find rtl tb tests -type f | sort),\
	  flow/eco_sources.sh $(B0_BUILD)/src $(B0_PATCHES))

# STAGES
# Each target brings B0 up to one of A0's stages. The targets form a chain, because two second makes would build
# the same stages at once; b0-ci-flow and the targets after b0-place are not run together for the same reason.
b0-synth: b0-src
	$(B0_MAKE) synth

b0-scan: b0-synth
	$(B0_MAKE) scan

b0-floorplan: b0-scan floorplan
	$(B0_MAKE) floorplan

b0-ci-flow: b0-floorplan
	$(B0_MAKE) ci-flow

b0-place: b0-floorplan
	$(B0_MAKE) place

b0-groute: b0-place
	$(B0_MAKE) groute

b0-final: b0-groute $(B0_ROUTE_AFTER)
	$(B0_MAKE) final

b0: b0-final
	$(B0_MAKE) gds

b0-views: b0
	$(B0_MAKE) views

# CHECKS
# The utilization target binds on the final layout, because the outline is frozen for B0.
b0-check-final: b0-views
	$(B0_MAKE) check-final ICC_OUTLINE_FROZEN=1

b0-four-state: b0-src
	DESIGN_JSON=$(B0_DESIGN) FOUR_STATE_SOURCES=$(B0_BUILD)/src FOUR_STATE_BUILD=$(B0_BUILD)/four_state tests/four_state.sh

b0-bench: b0-src
	signoff run signoff/icc_b0.toml --only lock,design,bench --out build/signoff/b0-bench -j $(SIGNOFF_CORES)

# The frozen check compares B0's final layout with A0's. B0's own final checks and sign-off both run, so that a
# listed miss of the first (see signoff/pending) does not hide the second, and the target fails if either fails.
b0-signoff: b0-views b0-four-state final
	status=0; \
	$(B0_MAKE) check-final ICC_OUTLINE_FROZEN=1 || status=1; \
	signoff run signoff/icc_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

b0-clean:
	rm -rf $(B0_BUILD)
