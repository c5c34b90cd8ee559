REVERT_DIR := $(BUILD)/revert
REVERT_SRC := $(REVERT_DIR)/src
REVERT_SOURCES := rtl tb models design.json constraints
REVERT_PATCHES := eco/revert_rtl.patch eco/revert_bench.patch

# PATCHED COPY
# The final revision is a copy of the frozen sources with the RTL patch applied, then the bench
# patch. The copy depends on the content of its inputs, not on their dates. The stamp
# lists a hash of every source and patch, and it is rewritten only when that list changes.
.PHONY: revert-src revert-function revert-force
revert-src: $(REVERT_DIR)/design.json

$(REVERT_DIR)/inputs.sha256: revert-force
	@mkdir -p $(@D)
	@find $(REVERT_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	@sha256sum $(REVERT_PATCHES) eco/revert.mk >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off reads the paths of a design file from the project root, so the copy's design.json is
# written again one level up with every path that the copy holds pointing into the copy.
$(REVERT_DIR)/design.json: $(REVERT_DIR)/inputs.sha256
	rm -rf $(REVERT_SRC) $@
	mkdir -p $(REVERT_SRC)
	cp -r $(REVERT_SOURCES) $(REVERT_SRC)/
	for patch in $(REVERT_PATCHES); do \
		patch -d $(REVERT_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, os, sys; \
		source = sys.argv[1]; \
		design = json.load(open(os.path.join(source, "design.json"))); \
		moved = lambda path: os.path.join(source, path) if os.path.exists(os.path.join(source, path)) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["inc"] = [moved(path) for path in design["inc"]]; \
		design["model"] = moved(design["model"]) if design["model"] else None; \
		design["bench"].update({key: [moved(path) for path in design["bench"][key]] for key in ("files", "inc", "data")}); \
		design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(REVERT_SRC) $@

# FUNCTION
revert-function: $(REVERT_DIR)/design.json
	signoff run signoff/lfib_revert.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage -j $(CI_THREADS) \
		--out $(REVERT_DIR)/function

# LAYOUT AND SIGN-OFF
# The final revision is built by the same flow from the patched RTL, in a build folder of its own, so
# its floorplan, pins and grid come from the base's scripts and settings. Sign-off compares its pins
# and outline with the base's final layout, which is built first.
REVERT_LAYOUT := $(REVERT_DIR)/layout
REVERT_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVERT_DIR)/design.json)

.PHONY: revert-layout revert-signoff revert-signoff-1120 revert-views revert-views-update revert-grade-models
revert-layout: $(REVERT_DIR)/design.json
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final eco

revert-signoff: $(REVERT_DIR)/design.json
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final \
		SIGNOFF_CONFIG=signoff/lfib_revert.toml SIGNOFF_FLAGS="-D build=$(BUILD) $(SIGNOFF_FLAGS)" signoff

revert-signoff-1120: $(REVERT_DIR)/design.json
	python3 scripts/grade_design.py $(REVERT_DIR)/design.json $(REVERT_DIR)/design_1120.json
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final \
		SIGNOFF_CONFIG=signoff/lfib_revert_1120.toml SIGNOFF_DIR=$(REVERT_LAYOUT)/signoff_1120 \
		SIGNOFF_FLAGS="-D build=$(BUILD) $(SIGNOFF_FLAGS)" signoff

revert-views: $(REVERT_DIR)/design.json
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final views

revert-views-update: $(REVERT_DIR)/design.json
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final \
		VIEWS_DIR=views/final views-update

revert-grade-models: $(REVERT_DIR)/design.json
	$(MAKE) --no-print-directory BUILD=$(REVERT_LAYOUT) RTL_FILES="$(REVERT_FILES)" PNR_REVISION=final grade-models
