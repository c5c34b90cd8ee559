BUILD ?= build
TOOL_THREADS ?= 4
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lfib.v
PNR_SDC ?= constraints/func.sdc
PNR_REVISION ?= base
PNR_TOOL := laypnr -threads $(TOOL_THREADS) -no_splash -exit
PNR_PRE_RESIZE := tools/pnr_pre_resize.tcl

# STAGE INPUTS
# Each stage is keyed on the content of its inputs, not on their dates. A stamp holds a hash of every
# input and the router's version, and is rewritten only when that list changes.
FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/hv_columns.tcl tools/pnr.mk
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(PNR_SDC) flow/settings.tcl flow/place.tcl \
	flow/scan_stitch.tcl $(PNR_PRE_RESIZE) tools/pnr.mk
CHECK_INPUTS := $(PNR_DIR)/2_place.odb $(PNR_DIR)/scan_chains.txt flow/settings.tcl \
	scripts/check_floorplan.tcl tools/pnr.mk
PICTURE_INPUTS := $(PNR_DIR)/2_place.def flow/settings.tcl scripts/layout_picture.tcl tools/pnr.mk

define pnr_stamp
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@sha256sum $(1) > $@.new
	@echo "revision=$(PNR_REVISION)" >> $@.new
	@laypnr -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place check-floorplan layout-picture pnr-clean pnr-always
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/layout.png $(PNR_DIR)/check_floorplan.pass
check-floorplan: $(PNR_DIR)/check_floorplan.pass
layout-picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/floorplan.sha256: $(PNR_NETLIST) pnr-always
	$(call pnr_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.odb pnr-always
	$(call pnr_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/check.sha256: $(PNR_DIR)/2_place.odb pnr-always
	$(call pnr_stamp,$(CHECK_INPUTS))

$(PNR_DIR)/picture.sha256: $(PNR_DIR)/2_place.odb pnr-always
	$(call pnr_stamp,$(PICTURE_INPUTS))

# FLOORPLAN
# Outline, macros, halos, taps, power grid, pins, scan flop swap and the header vector columns.
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	rm -f $@ $(PNR_DIR)/1_floorplan.def
	PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) $(PNR_TOOL) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/1_floorplan.log; rm -f $@; exit 1; }
	@cat $(PNR_DIR)/1_floorplan_area.txt

# GLOBAL PLACEMENT
# Timing-driven placement, scan stitching by location, design and setup repair, timing and a
# congestion estimate.
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.sha256
	rm -f $@ $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt
	PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) PRE_RESIZE_TCL=$(PNR_PRE_RESIZE) $(PNR_TOOL) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/2_place.log; rm -f $@; exit 1; }
	@grep -h "chains, \|RSZ-0038\|RSZ-0040\|RSZ-0059\|GRT-9011" $(PNR_DIR)/2_place.log
	@cat $(PNR_DIR)/2_place_summary.txt

# The router draws no pictures, so OpenROAD reads the DEF for it.
$(PNR_DIR)/layout.png: $(PNR_DIR)/picture.sha256
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$@ \
		openroad -no_splash -threads $(TOOL_THREADS) -exit scripts/layout_picture.tcl > $(PNR_DIR)/layout.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/layout.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# FLOORPLAN CHECK
$(PNR_DIR)/check_floorplan.pass: $(PNR_DIR)/check.sha256
	rm -f $@
	CHECK_LAYOUT=$(PNR_DIR)/2_place.odb CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt CHECK_REVISION=$(PNR_REVISION) \
		$(PNR_TOOL) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL) |passed, " $(PNR_DIR)/check_floorplan.log; \
		test $$status -eq 0 || { tail -5 $(PNR_DIR)/check_floorplan.log; exit 1; }
	touch $@

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.sha256 $(PNR_DIR)/*.txt \
		$(PNR_DIR)/*.rpt $(PNR_DIR)/*.log $(PNR_DIR)/*.png $(PNR_DIR)/check_floorplan.pass
