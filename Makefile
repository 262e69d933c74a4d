# Marmolada-SCID build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Design
TOP := scid
RTL_FILES := $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
NETLIST := $(BUILD)/synth/$(TOP).v

# Kit views, slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Kit views, fast corner
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that no step may use: fractional drives, flip-flops without a scan
# twin, latches and the clock gates with duty-cycle control
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* ICGx*DC_*

# Environment of the layout scripts
export FLOW_LEFS := $(KIT_LEFS)
export FLOW_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS) $(MACRO_LIBS)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_NETLIST := $(NETLIST)

.PHONY: all synth floorplan scan power place stitch scan-sim tree cts cts-modes clock-skew picture check-floorplan check-floorplan-bad early clean-flow FORCE
all: place

# Refresh a stage's stamp when the content of its inputs changes
# The stamp keeps its date while the hash stays the same, so a stage reruns
# only when an input changed in content, whatever the file dates say.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run one layout stage with its log
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log | { grep -E --line-buffered '^[a-z]+: ' || true; } ; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

FLOW_LIBRARY := flow/config.tcl flow/setup.tcl flow/query.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call refresh_stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(TOOL_VERSIONS) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(NETLIST): $(BUILD)/synth.stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "flow: synthesis started"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DIR=$(@D) SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(BUILD)/logs/synth.log | { grep -E --line-buffered '^[a-z]+: ' || true; } ; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
synth: $(NETLIST)

# Floorplan, with macros, pins and taps
$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call refresh_stamp,$< flow/floorplan.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan)
floorplan: $(BUILD)/floorplan.odb

# Scan flip-flops
$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	$(call refresh_stamp,$< flow/scan.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,scan)
scan: $(BUILD)/scan.odb

# Power grid and reserved tracks
$(BUILD)/power.stamp: $(BUILD)/scan.odb FORCE
	$(call refresh_stamp,$< flow/power.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/power.odb: $(BUILD)/power.stamp
	$(call run_stage,power)
power: $(BUILD)/power.odb

# Placement and repair
$(BUILD)/placed.stamp: $(BUILD)/power.odb FORCE
	$(call refresh_stamp,$< flow/place.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(call run_stage,place)
place: $(BUILD)/placed.odb

# Scan chains, stitched by place
$(BUILD)/stitched.stamp: $(BUILD)/placed.odb FORCE
	$(call refresh_stamp,$< flow/stitch.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/stitched.odb: $(BUILD)/stitched.stamp
	$(call run_stage,stitch)
stitch: $(BUILD)/stitched.odb

# Scan shift through every chain of the stitched netlist
# The clock-tree stage orders each chain anew by clock leaf, so the shift
# runs on the netlist after the trees.
SCAN_NETLIST ?= $(BUILD)/cts.v
scan-sim: $(BUILD)/cts.odb
	CHECK_LEFS="$(KIT_LEFS)" python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(BUILD)/scan_shift

# Clock trees
$(BUILD)/tree.stamp: $(BUILD)/stitched.odb FORCE
	$(call refresh_stamp,$< flow/tree.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/tree.odb: $(BUILD)/tree.stamp
	$(call run_stage,tree)
tree: $(BUILD)/tree.odb

# Timing repair at both corners after the trees
$(BUILD)/cts.stamp: $(BUILD)/tree.odb FORCE
	$(call refresh_stamp,$< flow/cts.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS) $(FAST_LIBS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts)
cts: $(BUILD)/cts.odb

# Timing after the trees in each mode, with scan_en held as the mode holds it
cts-modes: $(BUILD)/cts.odb
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  FLOW_STAGE=cts FLOW_SDC=$$sdc $(LAYOUT) flow/modes.tcl 2>&1 | tee $(BUILD)/logs/cts_$$(basename $$sdc .sdc).log \
	    | { grep -E '^cts: ' || true; }; \
	done

# Clock insertion delay and skew at SS, on the global routes of the trees
clock-skew: $(BUILD)/cts.odb
	@CHECK_DEF=$(BUILD)/cts.def CHECK_SPEF=$(BUILD)/cts_slow.spef CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_SDC=$(FUNC_SDC) \
	$$(make --no-print-directory -s -f tools/checks.mk print-CHECK_LAYOUT) scripts/clock_skew.tcl 2>&1 | tee $(BUILD)/logs/clock_skew.log \
	  | grep -E '^(FIGURE|PASS|FAIL|clock_skew): '

# Layout picture
# The picture is drawn at 0.25 um a pixel, where the cells still show, and
# then scaled down and reduced to a small palette for the repository.
PICTURE ?= runs/scid-placed.png
picture: $(BUILD)/placed.odb
	@echo "flow: picture of $(BUILD)/placed.def"
	@PICTURE_DEF=$(BUILD)/placed.def PICTURE_FILE=$(BUILD)/placed.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl 2>&1 | { grep -E '^[a-z]+: ' || true; }
	@convert $(BUILD)/placed.png -resize 75% -colors 64 \
	  -set comment "Generated by make picture (flow/picture.tcl) from the placed layout" $(PICTURE)
	@echo "picture: wrote $(PICTURE)"

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/placed.odb
	@CHECK_START_DEF=$(BUILD)/floorplan.def CHECK_PLACED_DEF=$(BUILD)/placed.def \
	$(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | { grep -E '^(PASS|FAIL|check): ' || true; }

# The same check must fail on a floorplan that misses its targets
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@if CHECK_START_DEF=tests/cases/floorplan_bad.def CHECK_PLACED_DEF=tests/cases/floorplan_bad.def \
	  FLOW_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check: the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E '^FAIL: ' $(BUILD)/logs/check_floorplan_bad.log
	@echo "check: the floorplan check rejects the bad floorplan, as it must"

# Early sign-off of the placed design
early: $(BUILD)/placed.odb
	signoff run signoff/scid.toml --early $(BUILD)/placed.def --out build/signoff-early

clean-flow:
	rm -rf $(BUILD)

# Model, unit, bench and own-check tests, then the flow through placement
# Sign-off items that are not met yet stand in signoff/pending, so a listed
# miss keeps the verdict OPEN and anything else fails.
.PHONY: ci test-model test-units test-bench test-checks
test-model:
	python3 -m pytest -q tests/model

test-units:
	python3 tests/unit/run_frozen.py
	python3 tests/unit/run_ingest.py
	python3 tests/unit/run_combiner.py
	tests/unit/run_decoder.sh

test-bench:
	signoff run signoff/scid.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

test-checks:
	tests/run_checks.sh

ci: test-model test-units test-bench test-checks
	$(MAKE) place check-floorplan check-floorplan-bad early
