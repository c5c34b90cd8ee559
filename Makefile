DESIGN := lfib
BUILD := build
NUM_GROUPS ?= 1024
TOOL_THREADS := 4
CI_THREADS := 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

.PHONY: all early help ci feed-points signoff
all: synth

# STAGES
include tools/synth.mk
-include tools/pnr.mk
-include $(filter-out tools/synth.mk tools/pnr.mk,$(wildcard tools/*.mk))

# FINAL REVISION
# Revertive switchback, as patches to a copy of the frozen sources.
include eco/revert.mk

# EARLY SIGN-OFF
early: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --early $< --out $(BUILD)/synth/early

# FEED POINTS
# The IR drop check feeds the supplies only where the chip's M9 straps would cross the block's M8
# straps. The list is generated from the floorplan and committed.
feed-points: $(BUILD)/pnr/1_floorplan.def
	python3 scripts/feed_points.py $< > signoff/feed_points.toml

# SIGN-OFF
# From the sources through the speed grade stage to GDS, then the project's own checks on the final
# layout and the sign-off command. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The one layout is
# signed off at both grades: make signoff at 1.06 GHz and make signoff-1120 at 1.12 GHz, each with its
# own folder.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_STEPS := floorplan scan-shift reset-x slvt-share clocks command
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
FINAL_STAGE := 6_grade

signoff:
	$(MAKE) --no-print-directory views
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		echo "$$verdict $$step"; tail -4 $(SIGNOFF_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-1120 $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff-1120: grade-design
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/$(DESIGN)_1120.toml SIGNOFF_DIR=$(BUILD)/signoff_1120 \
		SIGNOFF_FLAGS="-D build=$(BUILD) $(SIGNOFF_FLAGS)"

# Sign-off reads the clock periods from the design description, so the 1.12 GHz grade has one of its
# own, written from design.json each time.
.PHONY: grade-design
grade-design:
	@mkdir -p $(BUILD)
	python3 scripts/grade_design.py design.json $(BUILD)/design_1120.json

signoff-floorplan:
	CHECK_LAYOUT=$(BUILD)/pnr/$(FINAL_STAGE).odb CHECK_STAGE=routed CHECK_CHAINS=$(BUILD)/pnr/3_cts_scan_chains.txt CHECK_REVISION=$(PNR_REVISION) \
		$(PNR_TOOL) scripts/check_floorplan.tcl

signoff-scan-shift:
	tests/scan_shift/run.sh --work $(SIGNOFF_DIR)/scan_shift --netlist $(BUILD)/pnr/final.v --chains $(BUILD)/pnr/3_cts_scan_chains.txt

signoff-reset-x:
	tests/reset_x/run.sh --work $(SIGNOFF_DIR)/reset_x/final --netlist $(BUILD)/pnr/final.v
	tests/reset_x/run.sh --work $(SIGNOFF_DIR)/reset_x/seed1 --netlist $(BUILD)/pnr/final.v --seed 1

signoff-slvt-share:
	python3 scripts/slvt_share.py $(BUILD)/pnr/final.v

signoff-clocks:
	CLOCK_LAYOUT=$(BUILD)/pnr/$(FINAL_STAGE).odb CLOCK_SPEF=$(BUILD)/pnr/$(FINAL_STAGE).spef \
		$(PNR_TOOL) scripts/clock_report.tcl

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/run

# TIMING BY CLASS
# The worst setup path of each class of path at SS in both grades, and the worst hold path at FF, on
# the netlist and parasitics of a sign-off run. OpenSTA times them.
CLASS_RUN ?= $(SIGNOFF_DIR)/run
CLASS_SDC ?= constraints/func.sdc

.PHONY: timing-classes
timing-classes:
	for spec in SS:1060 SS:1120 FF:1120; do \
		corner=$${spec%:*}; grade=$${spec#*:}; \
		CLASS_NETLIST=$(CLASS_RUN)/layout/final.v CLASS_SPEF=$(CLASS_RUN)/parasitics/$$corner.spef \
			CLASS_CORNER=$$corner CLASS_GRADE=$$grade CLASS_SDC=$(CLASS_SDC) \
			sta -no_splash -exit scripts/timing_classes.tcl > $(CLASS_RUN)/classes_$${corner}_$$grade.log 2>&1 \
			|| { tail -5 $(CLASS_RUN)/classes_$${corner}_$$grade.log; exit 1; }; \
		grep -E "^(setup|hold) " $(CLASS_RUN)/classes_$${corner}_$$grade.log | sed "s/^/$$corner $$grade /"; \
	done

# THROUGH PATHS
# The routed netlist's paths from inputs to outputs that pass no register, which must be the
# specification's rst_n to evt_ready alone.
THROUGH_NETLIST ?= $(BUILD)/views/lfib.v

.PHONY: through-paths
through-paths:
	THROUGH_NETLIST=$(THROUGH_NETLIST) sta -no_splash -exit scripts/through_paths.tcl

# COMMITTED VIEWS
# The views that chip integration reads are committed under views/, and sign-off compares them with
# the ones just built. make views-update copies a fresh build into the folder for a commit.
VIEWS_DIR ?= views/base

.PHONY: views-update
views-update: views
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(BUILD)/views/,$(VIEW_COMMITTED)) $(VIEWS_DIR)/

# CONTINUOUS INTEGRATION
# Every step runs, even after a failure, so that one log shows all that is broken. The flow stops at
# global placement, and equivalence takes the netlist that placement wrote.
CI_DIR := $(BUILD)/ci
CI_STEPS := function revert-function bench-4state walk-gap engine-hold error-count faults views-check synth place check-floorplan equivalence early early-1120 scan-shift slvt-share reset-x

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; tail -15 $(CI_DIR)/$$step.log; \
		fi; \
		echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out $(CI_DIR)/function

# The final revision's function checks on its patched copy of the sources.
ci-revert-function: revert-function

# The bench's runs again in the four-state simulator, which sign-off does not use.
ci-bench-4state:
	tests/bench/run.sh $(CI_DIR)/bench_4state

# The bench must fail on a copy of the RTL whose walker stalls one read.
ci-walk-gap:
	tests/walk_gap/run.sh $(CI_DIR)/walk_gap

# The engine's hold check must fail a copy of the RTL whose register file flips a request bit during
# table reads, which the bench's own checks cannot see.
ci-engine-hold:
	tests/engine_hold/run.sh $(CI_DIR)/engine_hold

# The counter bench must pass, and fail on a copy of the RTL whose label uncorrectable count loses
# the carry out of its lower six bits.
ci-error-count:
	tests/error_count/run.sh $(CI_DIR)/error_count

# The reset answer and walk order benches pass on both revisions, and fail on copies with each of their
# faults put back.
ci-faults: $(REVERT_DIR)/design.json
	tests/faults/run.sh --work $(CI_DIR)/faults

# The committed views as an integrator reads them: both revisions' LEF and pin order are the same,
# and each SS timing view, read with a wrapper and timed with the port budgets of each grade, has a
# timed path with no negative setup or hold slack for every port group and the rst_n to evt_ready arc.
ci-views-check:
	@failed=0; \
	cmp views/base/lfib.lef views/final/lfib.lef || failed=1; \
	cmp views/base/lfib_pins.txt views/final/lfib_pins.txt || failed=1; \
	for grade in 1060 1120; do \
		for revision in base final; do \
			tests/liberty_check/run.sh views/$$revision --grade $$grade --work $(CI_DIR)/liberty_$$revision \
				|| { echo "views-check: views/$$revision at $$grade MHz failed"; failed=1; }; \
		done; \
	done; \
	test $$failed -eq 0

ci-synth: synth

ci-place: place

ci-check-floorplan: check-floorplan

ci-equivalence:
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(BUILD)/pnr/2_place.v

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/pnr/2_place.def -j $(TOOL_THREADS) --out $(CI_DIR)/early

# The 1.12 GHz grade's constraints on the same placement.
ci-early-1120: grade-design
	signoff run signoff/$(DESIGN)_1120.toml -D build=$(BUILD) --early $(BUILD)/pnr/2_place.def -j $(TOOL_THREADS) --out $(CI_DIR)/early_1120

# Every chain of the placed netlist flushed in shift mode, and the SLVT share of its cells.
ci-scan-shift:
	tests/scan_shift/run.sh --work $(CI_DIR)/scan_shift --netlist $(BUILD)/pnr/2_place.v --chains $(BUILD)/pnr/scan_chains.txt

ci-slvt-share:
	python3 scripts/slvt_share.py $(BUILD)/pnr/2_place.v

# Four-state from X, then two random two-state starts, on the RTL and on the synthesized netlist.
ci-reset-x:
	tests/reset_x/run.sh --work $(CI_DIR)/reset_x/x
	tests/reset_x/run.sh --work $(CI_DIR)/reset_x/seed1 --seed 1
	tests/reset_x/run.sh --work $(CI_DIR)/reset_x/seed2 --seed 2
	tests/reset_x/run.sh --work $(CI_DIR)/reset_x/netlist --netlist $(SYNTH_NETLIST)

help:
	@echo "make synth        synthesize $(DESIGN) into $(SYNTH_NETLIST) (NUM_GROUPS=$(NUM_GROUPS))"
	@echo "make eq           prove the synthesized netlist equal to the RTL"
	@echo "make early        early sign-off of the constraints on the synthesized netlist"
	@echo "make synth-clean  remove $(BUILD)/synth and $(BUILD)/eq"
	@echo "make ci           the checks of every landing, through global placement"
	@echo "make feed-points  regenerate signoff/feed_points.toml from the floorplan"
	@echo "make signoff      build to GDS through the speed grade stage, own checks and sign-off at 1.06 GHz (lfib)"
	@echo "make signoff-1120 the same layout's own checks and sign-off at 1.12 GHz (lfib_1120)"
	@echo "make views        hand-off views of the base: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order"
	@echo "make through-paths    paths from inputs to outputs that pass no register (THROUGH_NETLIST=, base views' netlist)"
	@echo "make revert-src   the final revision's sources: the frozen ones with the patches in eco/"
	@echo "make revert-function  sign-off function checks of the final revision"
	@echo "make revert-layout    the final revision's layout, by the same flow in build/revert/layout"
	@echo "make revert-signoff   the final revision's own checks and sign-off at 1.06 GHz (lfib_revert)"
	@echo "make revert-signoff-1120  the same at 1.12 GHz (lfib_revert_1120)"
