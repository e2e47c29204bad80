# TRIAL OF A METAL-ONLY CHANGE ON SPARE CELLS
# eco/spare_example holds a small functional change (rtl.patch: the APB write data's bit 0 written inverted)
# and the same change made on A0's final layout with a spare inverter (change.tcl, run by flow/spare_eco.tcl).
# The target resynthesizes the patched RTL, rewires and routes A0's final database, writes the change's final
# database, netlist and GDS, and signs off the checks that judge a metal-only change: frozen (base layers
# kept against A0's final database), equiv (against the resynthesized netlist), lvs, drc, routing and slack.
# It reads A0's final layout and changes nothing in A0's build folder.
SPARE_BUILD := build/spare_example
SPARE_CHECKS ?= frozen,equiv,lvs,drc,routing,slack

.PHONY: spare-example
spare-example: final
	flow/eco_sources.sh $(SPARE_BUILD)/src eco/spare_example/rtl.patch
	$(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) DESIGN_JSON=eco/spare_example/design.json synth
	mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports
	ICC_BUILD=$(SPARE_BUILD) ICC_SPARE_INPUT=$(BUILD)/8_final.odb ICC_SPARE_CHANGE=eco/spare_example/change.tcl \
	  $(OPENROAD) flow/spare_eco.tcl > $(SPARE_BUILD)/logs/7_4_spare.log 2>&1 || { tail -n 30 $(SPARE_BUILD)/logs/7_4_spare.log; exit 1; }
	ICC_BUILD=$(SPARE_BUILD) ICC_FINAL_INPUT=$(SPARE_BUILD)/7_4_spare.odb \
	  $(OPENROAD) flow/final.tcl > $(SPARE_BUILD)/logs/8_final.log 2>&1 || { tail -n 30 $(SPARE_BUILD)/logs/8_final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(TOP) $(SPARE_BUILD)/8_final.def $(SPARE_BUILD)/8_final.gds
	signoff run eco/spare_example/icc_spare.toml --only $(SPARE_CHECKS) -j $(SIGNOFF_CORES)
