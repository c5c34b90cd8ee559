SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)

# LIBRARIES
# SS corner. RVT comes first because it sets the units and is the only flavour whose sequential
# cells are read, so flip-flops, latches and clock gates stay RVT. The macros come last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(foreach group,AO OA SIMPLE,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(ASAP7_LIB)/fakeram7_2048x39.lib \
	$(ASAP7_LIB)/fakeram_256x128.lib

# SYNTHESIS
# The netlist depends on the content of its inputs, not on their dates. The stamp lists a hash of
# every input and setting, and is rewritten only when that list changes.
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth.mk

.PHONY: synth eq synth-clean FORCE
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@sha256sum $(SYNTH_INPUTS) $(SYNTH_LIBERTY) > $@.new
	@echo "NUM_GROUPS=$(NUM_GROUPS)" >> $@.new
	@gatesyn --version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): export SYNTH_OUT := $(SYNTH_DIR)
$(SYNTH_NETLIST): export SYNTH_THREADS := $(TOOL_THREADS)
$(SYNTH_NETLIST): export SYNTH_SDC := $(SDC_FUNC)
$(SYNTH_NETLIST): export SYNTH_LIBERTY := $(SYNTH_LIBERTY)
$(SYNTH_NETLIST): export NUM_GROUPS := $(NUM_GROUPS)
$(SYNTH_NETLIST): export RTL_FILES := $(RTL_FILES)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@if grep "SDC-00" $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The chains are stitched in the layout, so scan_out is taken off the reference and made an internal
# wire in a copy of the netlist, and scan_en is held at 0 in the job. The checker refuses paths
# through a symbolic link and inputs in its own folder, so it runs in the real folder with every
# input one level below.
eq: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBERTY)) -G NUM_GROUPS=$(NUM_GROUPS) \
		--threads $(TOOL_THREADS) --remove-port scan_out -o $(EQ_DIR)/in/reference.v \
		--findings $(EQ_DIR)/in/reference.findings \
		$(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\b//; s/\boutput\s*\[7:0\]\s*scan_out;/wire [7:0] scan_out;/' \
		$(EQ_NETLIST) > $(EQ_DIR)/in/$(DESIGN).v
	@grep -q "wire \[7:0\] scan_out;" $(EQ_DIR)/in/$(DESIGN).v || { echo "scan_out not found in $(EQ_NETLIST)"; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(shell printf "'%s', " $(SYNTH_LIBERTY) | sed 's/, $$//')|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && { /usr/bin/time -f "eqcheck wall %e s" eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict\|eqcheck wall" eqcheck.out; exit $$status; }

synth-clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR)
