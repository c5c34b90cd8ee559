DESIGN := lfib
BUILD := build
NUM_GROUPS ?= 1024
TOOL_THREADS := 4

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

.PHONY: all early help
all: synth

# STAGES
include tools/synth.mk
-include tools/pnr.mk
-include $(filter-out tools/synth.mk tools/pnr.mk,$(wildcard tools/*.mk))

# EARLY SIGN-OFF
early: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --early $< --out $(BUILD)/synth/early

help:
	@echo "make synth        synthesize $(DESIGN) into $(SYNTH_NETLIST) (NUM_GROUPS=$(NUM_GROUPS))"
	@echo "make eq           prove the synthesized netlist equal to the RTL"
	@echo "make early        early sign-off of the constraints on the synthesized netlist"
	@echo "make synth-clean  remove $(BUILD)/synth and $(BUILD)/eq"
