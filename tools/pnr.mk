BUILD ?= build
TOOL_THREADS ?= 4
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lfib.v
PNR_SDC ?= constraints/func.sdc
PNR_SDC_SHIFT ?= constraints/shift.sdc
PNR_REVISION ?= base
PNR_TOOL := laypnr -threads $(TOOL_THREADS) -no_splash -exit
PNR_PRE_RESIZE := tools/pnr_pre_resize.tcl
PNR_PRE_PLACE := tools/pnr_pre_place.tcl

# STAGE INPUTS
# Each stage is keyed on the content of its inputs, not on their dates. A stamp holds a hash of every
# input and the router's version, and is rewritten only when that list changes.
FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl \
	views/base/lfib_pins.txt flow/scan_swap.tcl flow/hv_columns.tcl tools/pnr.mk
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(PNR_SDC) flow/settings.tcl flow/place.tcl \
	flow/scan_stitch.tcl flow/scan_enable.tcl flow/spares.tcl $(PNR_PRE_PLACE) $(PNR_PRE_RESIZE) tools/pnr.mk
CHECK_INPUTS := $(PNR_DIR)/2_place.odb $(PNR_DIR)/scan_chains.txt flow/settings.tcl \
	views/base/lfib_pins.txt scripts/check_floorplan.tcl tools/pnr.mk
PICTURE_INPUTS := $(PNR_DIR)/2_place.def flow/settings.tcl scripts/layout_picture.tcl tools/pnr.mk
CTS_INPUTS := $(PNR_DIR)/2_place.odb $(PNR_SDC) flow/settings.tcl flow/corners.tcl flow/cts.tcl flow/scan_order.tcl tools/pnr.mk
ROUTE_INPUTS := $(PNR_DIR)/3_cts.odb $(PNR_SDC) flow/settings.tcl flow/corners.tcl flow/route.tcl tools/pnr.mk
ECO_INPUTS := $(PNR_DIR)/4_route.odb $(PNR_SDC) flow/settings.tcl flow/corners.tcl flow/eco.tcl tools/pnr.mk
GRADE_INPUTS := $(PNR_DIR)/5_eco.odb $(PNR_DIR)/5_eco.spef $(PNR_SDC) flow/settings.tcl flow/corners.tcl flow/grade.tcl tools/pnr.mk

define pnr_stamp
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@sha256sum $(1) > $@.new
	@echo "revision=$(PNR_REVISION)" >> $@.new
	@laypnr -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place check-floorplan layout-picture cts route eco pnr-clean pnr-always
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

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/2_place.odb pnr-always
	$(call pnr_stamp,$(CTS_INPUTS))

$(PNR_DIR)/route.sha256: $(PNR_DIR)/3_cts.odb pnr-always
	$(call pnr_stamp,$(ROUTE_INPUTS))

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/4_route.odb pnr-always
	$(call pnr_stamp,$(ECO_INPUTS))

$(PNR_DIR)/grade.sha256: $(PNR_DIR)/5_eco.odb pnr-always
	$(call pnr_stamp,$(GRADE_INPUTS))

# FLOORPLAN
# Outline, macros, halos, taps, power grid, pins, scan flop swap and the header vector columns.
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	rm -f $@ $(PNR_DIR)/1_floorplan.def
	PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) $(PNR_TOOL) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/1_floorplan.log; rm -f $@; exit 1; }
	@cat $(PNR_DIR)/1_floorplan_area.txt

# GLOBAL PLACEMENT
# Timing-driven placement, scan stitching by location, spare cells, design and setup repair, timing
# and a congestion estimate. The revision sets the number of spare groups.
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.sha256
	rm -f $@ $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt
	PNR_DIR=$(PNR_DIR) PNR_REVISION=$(PNR_REVISION) SDC=$(PNR_SDC) PRE_PLACE_TCL=$(PNR_PRE_PLACE) PRE_RESIZE_TCL=$(PNR_PRE_RESIZE) \
		$(PNR_TOOL) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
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
	CHECK_LAYOUT=$(PNR_DIR)/2_place.odb CHECK_STAGE=placed CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt CHECK_REVISION=$(PNR_REVISION) \
		$(PNR_TOOL) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL) |passed, " $(PNR_DIR)/check_floorplan.log; \
		test $$status -eq 0 || { tail -5 $(PNR_DIR)/check_floorplan.log; exit 1; }
	touch $@

# STAGES AFTER PLACEMENT
# Not part of CI. Each stage appends its wall time to its summary.
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
eco:
	$(MAKE) --no-print-directory route PNR_FINAL=6_grade

# Trees for clk and axi_clk, macros hung ahead of the registers, scan_en, repair at SS and FF.
$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha256
	rm -f $@ $(PNR_DIR)/3_cts.def $(PNR_DIR)/3_cts_scan_chains.txt
	start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) $(PNR_TOOL) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/3_cts.log; rm -f $@; exit 1; }; \
	echo "wall_s                   $$(( $$(date +%s) - start ))" >> $(PNR_DIR)/3_cts_summary.txt
	@grep -h "CTS-0098\|CTS-0901" $(PNR_DIR)/3_cts.log
	@cat $(PNR_DIR)/3_cts_summary.txt

# Global route, repair on global routes, fill, detailed route, extraction and timing.
$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.sha256
	rm -f $@ $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route.v
	start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) $(PNR_TOOL) flow/route.tcl > $(PNR_DIR)/4_route.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/4_route.log; rm -f $@; exit 1; }; \
	echo "wall_s                   $$(( $$(date +%s) - start ))" >> $(PNR_DIR)/4_route_summary.txt
	@cat $(PNR_DIR)/4_route_summary.txt

# Last fixes on the routed database. With nothing to fix it writes the routed layout unchanged.
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco.sha256
	rm -f $@ $(PNR_DIR)/5_eco.def $(PNR_DIR)/5_eco.v
	start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) $(PNR_TOOL) flow/eco.tcl > $(PNR_DIR)/5_eco.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/5_eco.log; rm -f $@; exit 1; }; \
	echo "wall_s                   $$(( $$(date +%s) - start ))" >> $(PNR_DIR)/5_eco_summary.txt
	@cat $(PNR_DIR)/5_eco_summary.txt

# Threshold swaps that close the routed layout at the 1.12 GHz grade, with nothing else changed.
$(PNR_DIR)/6_grade.odb: $(PNR_DIR)/grade.sha256
	rm -f $@ $(PNR_DIR)/6_grade.def $(PNR_DIR)/6_grade.v $(PNR_DIR)/6_grade.spef
	start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) $(PNR_TOOL) flow/grade.tcl > $(PNR_DIR)/6_grade.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/6_grade.log; rm -f $@; exit 1; }; \
	echo "wall_s                   $$(( $$(date +%s) - start ))" >> $(PNR_DIR)/6_grade_summary.txt
	@cat $(PNR_DIR)/6_grade_summary.txt

# FINAL LAYOUT
# final.def and final.v come from the routed stage, or from the speed grade stage with make eco.
PNR_FINAL ?= 4_route
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_CELL_GDS := $(foreach tag,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PNR_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(PNR_PLATFORM)/lef/fakeram7_2048x39.lef $(PNR_PLATFORM)/lef/fakeram_256x128.lef
FINAL_INPUTS := $(PNR_DIR)/$(PNR_FINAL).def $(PNR_DIR)/$(PNR_FINAL).v tools/pnr.mk
GDS_INPUTS := $(PNR_DIR)/final.def scripts/gds_merge.py tools/pnr.mk $(PNR_CELL_GDS) $(PNR_LEFS) \
	$(PNR_PLATFORM)/KLayout/asap7.lyt

$(PNR_DIR)/final.sha256: $(PNR_DIR)/$(PNR_FINAL).odb pnr-always
	$(call pnr_stamp,$(FINAL_INPUTS))

$(PNR_DIR)/gds.sha256: $(PNR_DIR)/final.def pnr-always
	$(call pnr_stamp,$(GDS_INPUTS))

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sha256
	cp $(PNR_DIR)/$(PNR_FINAL).def $@
	cp $(PNR_DIR)/$(PNR_FINAL).v $(PNR_DIR)/final.v

# The platform has no layout for the fakeram macros, so they keep their LEF pins in the GDS.
$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.sha256
	rm -f $@
	python3 scripts/gds_merge.py --def $(PNR_DIR)/final.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(PNR_LEFS)) $(addprefix --gds ,$(PNR_CELL_GDS)) --allow-empty 'fakeram.*' \
		--out $@ > $(PNR_DIR)/gds_merge.log 2>&1 || { tail -20 $(PNR_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -3 $(PNR_DIR)/gds_merge.log

# HAND-OFF VIEWS
# From the speed grade stage: GDS, netlist, parasitics and pin order as they are, a router session for
# each corner's timing model, the first of which also writes the LEF abstract and the resolved SDC,
# one for the functional SDC of the 1.12 GHz grade, and one for the shift mode's SDC, which serves
# both grades. The timing models hold no period or port budget, so one set serves both grades.
VIEW_DIR := $(BUILD)/views
VIEW_INPUTS := $(PNR_DIR)/6_grade.odb $(PNR_DIR)/6_grade.spef $(PNR_DIR)/final.gds $(PNR_DIR)/final.v \
	$(PNR_DIR)/pin_order.txt $(PNR_DIR)/3_cts_scan_chains.txt $(PNR_SDC) $(PNR_SDC_SHIFT) flow/settings.tcl \
	flow/views.tcl scripts/view_header.py tools/pnr.mk
# The views that are committed under views/, each with the project's header in place of the router's
VIEW_COMMITTED := lfib.lef lfib_SS.lib lfib_TT.lib lfib_FF.lib lfib_func.sdc lfib_func_1120.sdc lfib_shift.sdc \
	lfib_pins.txt lfib_scan_chains.txt

.PHONY: views
views:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(VIEW_DIR)/lfib.lef

$(VIEW_DIR)/views.sha256: pnr-always
	$(call pnr_stamp,$(VIEW_INPUTS))

$(VIEW_DIR)/lfib.lef: $(VIEW_DIR)/views.sha256
	rm -f $(VIEW_DIR)/lfib*
	for corner in SS TT FF; do \
		PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=6_grade VIEW_CORNER=$$corner VIEW_MODE=func \
			SDC=$(PNR_SDC) $(PNR_TOOL) flow/views.tcl > $(VIEW_DIR)/func_$$corner.log 2>&1 \
			|| { tail -20 $(VIEW_DIR)/func_$$corner.log; rm -f $@; exit 1; }; \
		test -s $(VIEW_DIR)/lfib_$$corner.lib || { echo "no timing model for $$corner"; rm -f $@; exit 1; }; \
	done
	PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=6_grade VIEW_CORNER=SS VIEW_MODE=func VIEW_GRADE=1120 \
		SDC=$(PNR_SDC) $(PNR_TOOL) flow/views.tcl > $(VIEW_DIR)/func_1120_SS.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/func_1120_SS.log; rm -f $@; exit 1; }
	test -s $(VIEW_DIR)/lfib_func_1120.sdc || { echo "no SDC for the 1.12 GHz grade"; rm -f $@; exit 1; }
	PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=6_grade VIEW_CORNER=SS VIEW_MODE=shift \
		SDC=$(PNR_SDC_SHIFT) $(PNR_TOOL) flow/views.tcl > $(VIEW_DIR)/shift_SS.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/shift_SS.log; rm -f $@; exit 1; }
	test -s $(VIEW_DIR)/lfib_shift.sdc || { echo "no SDC for shift"; rm -f $@; exit 1; }
	cp $(PNR_DIR)/final.gds $(VIEW_DIR)/lfib.gds
	cp $(PNR_DIR)/final.v $(VIEW_DIR)/lfib.v
	cp $(PNR_DIR)/6_grade.spef $(VIEW_DIR)/lfib.spef
	cp $(PNR_DIR)/pin_order.txt $(VIEW_DIR)/lfib_pins.txt
	cp $(PNR_DIR)/3_cts_scan_chains.txt $(VIEW_DIR)/lfib_scan_chains.txt
	python3 scripts/view_header.py $(addprefix $(VIEW_DIR)/,$(VIEW_COMMITTED))
	@ls $(VIEW_DIR)/lfib*

# GRADE MODELS
# One set of timing models serves both grades. Models are written from the same layout at each grade
# and corner, in a folder of their own, and must be the same file.
GRADE_MODEL_DIR := $(BUILD)/grade_models
.PHONY: grade-models
grade-models: views
	rm -rf $(GRADE_MODEL_DIR)
	for grade in 1060 1120; do \
		mkdir -p $(GRADE_MODEL_DIR)/$$grade; \
		for corner in SS TT FF; do \
			PNR_DIR=$(PNR_DIR) VIEW_DIR=$(GRADE_MODEL_DIR)/$$grade VIEW_STAGE=6_grade VIEW_CORNER=$$corner \
				VIEW_MODE=func VIEW_GRADE=$$grade VIEW_MODEL=1 SDC=$(PNR_SDC) $(PNR_TOOL) flow/views.tcl \
				> $(GRADE_MODEL_DIR)/$$grade/func_$$corner.log 2>&1 \
				|| { tail -20 $(GRADE_MODEL_DIR)/$$grade/func_$$corner.log; exit 1; }; \
		done; \
	done
	for corner in SS TT FF; do \
		cmp $(GRADE_MODEL_DIR)/1060/lfib_$$corner.lib $(GRADE_MODEL_DIR)/1120/lfib_$$corner.lib || exit 1; \
		echo "lfib_$$corner.lib: the same at 1.06 and 1.12 GHz"; \
	done

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.sha256 $(PNR_DIR)/*.txt \
		$(PNR_DIR)/*.rpt $(PNR_DIR)/*.log $(PNR_DIR)/*.png $(PNR_DIR)/*.spef $(PNR_DIR)/*.sdc $(PNR_DIR)/*.gds \
		$(PNR_DIR)/check_floorplan.pass
