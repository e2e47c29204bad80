# ICC block: RTL to GDS with the project's own Yosys and OpenROAD scripts.

BUILD ?= build/icc
THREADS ?= 8
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
KIT ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME KIT

.PHONY: all test bench macro-activity signoff signoff-a0 metal-signoff early clean

all: gds views

# CHECKS FOR EVERY LANDING
test:
	bash .ci/run

bench:
	signoff run signoff/icc.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

macro-activity:
	MACRO_ACTIVITY_BUILD=build/macro_activity tests/macro_activity.sh

# Both variants, A0 and B0 (flow/b0.mk), and their metal revisions A1 and B1 (flow/metal_eco.mk); make -j 2 builds
# A0 and B0 side by side. For A0 the project's own checks run first, because sign-off takes hours and exits 1 on a
# failing check. metal-signoff builds and signs off A1 and B1 alone, on A0's and B0's final databases.
signoff: signoff-a0 b0-signoff a1-signoff b1-signoff

metal-signoff: a1-signoff b1-signoff

signoff-a0: views check-final four-state macro-activity
	signoff run signoff/icc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/b0.mk
include flow/metal_eco.mk
include model/model.mk

clean:
	rm -rf $(BUILD)
