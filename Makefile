# Marmolada-SCID build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build/flow
THREADS ?= 8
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
	$(call refresh_stamp,$< flow/place.tcl flow/spares.tcl scripts/spare_sites.py $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS))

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
	  | grep -E '^(FIGURE |PASS: |FAIL: |clock_skew: )'

# Routing, with timing repair on the global routes
.PHONY: route eco final picture-routed views check-route check-route-bad final-checks signoff
$(BUILD)/routed.stamp: $(BUILD)/cts.odb FORCE
	$(call refresh_stamp,$< flow/route.tcl flow/trunk.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS) $(FAST_LIBS))

$(BUILD)/routed.odb: $(BUILD)/routed.stamp
	$(call run_stage,route)
route: $(BUILD)/routed.odb

# Timing ECO on the routed database
# The stage repairs only what misses after extraction, and otherwise passes
# the routed database on unchanged.
$(BUILD)/eco.stamp: $(BUILD)/routed.odb FORCE
	$(call refresh_stamp,$< flow/eco.tcl flow/trunk.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS) $(FAST_LIBS))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run_stage,eco)
eco: $(BUILD)/eco.odb

# Fill, final database, netlist and GDS
# The GDS takes the cells' drawings from the kit's GDS files and the layers
# from the platform's layer map.
FINAL := $(BUILD)/final
CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.stamp: $(BUILD)/eco.odb FORCE
	$(call refresh_stamp,$< flow/final.tcl flow/gds.py $(FLOW_LIBRARY),$(TOOL_VERSIONS) $(CELL_GDS))

$(FINAL)/$(TOP).gds: $(BUILD)/final.stamp
	$(call run_stage,final)
	@echo "flow: GDS merge started"
	@klayout -zz -r flow/gds.py -rd def_file=$(FINAL)/$(TOP).def -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_out=$@ 2>&1 | tee $(BUILD)/logs/gds.log | { grep -E '^gds: ' || true; }
final: $(FINAL)/$(TOP).gds

# Picture of the routed layout
# The spare cells are marked in red and the metal revision's tie cells named.
picture-routed: $(FINAL)/$(TOP).gds
	@echo "flow: picture of $(FINAL)/$(TOP).def"
	@echo 'spare_*' > $(BUILD)/picture_spares.txt
	@echo 'u_csr.u_metal_revision.*' > $(BUILD)/picture_revision.txt
	@PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE_FILE=$(BUILD)/routed.png PICTURE_RESOLUTION=0.25 \
	  PICTURE_MARKED=$(BUILD)/picture_spares.txt PICTURE_MARKED_KEY="spare cells" \
	  PICTURE_LABELLED=$(BUILD)/picture_revision.txt PICTURE_LABEL="metal revision" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture_marked.tcl 2>&1 | { grep -E '^([a-z]+|Error): ' || true; }
	@convert $(BUILD)/routed.png -colors 64 \
	  -set comment "Generated by make picture-routed (flow/picture_marked.tcl) from the final layout" runs/scid-routed.png
	@echo "picture: wrote runs/scid-routed.png"

# Hand-off views
# Each corner's timing model and SPEF come from a session of their own, and
# the model reads the functional constraints with their derates but without
# their driving cells.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
	@ls -l $^ $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) | awk '{print "views: " $$NF " " $$5 " bytes"}'

$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@cp $(FINAL)/$(notdir $@) $@

$(VIEWS)/$(TOP).lef: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/abstract.log | { grep -E '^views: ' || true; }

$(VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@{ echo "# Generated by make views from $(FUNC_SDC), without set_driving_cell"; grep -v set_driving_cell $<; } > $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).gds $(VIEWS)/model.sdc flow/views.tcl
	@VIEW_CORNER=$* VIEW_LIBS="$(subst _SS_,_$*_,$(SLOW_LIBS)) $(MACRO_LIBS)" VIEW_SDC=$(VIEWS)/model.sdc \
	$(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log | { grep -E '^views: ' || true; }

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_SS.lib constraints/%.sdc
	@VIEW_MODE=$* $(LAYOUT) flow/sdc_view.tcl 2>&1 | tee $(BUILD)/logs/sdc_view_$*.log | { grep -E '^views: ' || true; }

# Read-back of every view in a fresh session, and a chip-level route across
# the abstract on the reserved tracks
.PHONY: views-readback abstract-route
views-readback: views
	@CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" python3 scripts/read_views.py --views $(VIEWS) --design $(FINAL)/$(TOP).odb \
	  --work $(BUILD)/checks/read_views 2>&1 | tee $(BUILD)/logs/read_views.log

abstract-route: $(VIEWS)/$(TOP).lef
	@ABSTRACT_LEF=$(VIEWS)/$(TOP).lef ABSTRACT_WORK=$(BUILD)/checks/abstract_route $(CHECK_LAYOUT_COMMAND) scripts/abstract_route.tcl 2>&1 \
	  | tee $(BUILD)/logs/abstract_route.log | grep -E '^(FIGURE |PASS: |FAIL: |abstract_route: )'

# Hold buffers of the final layout, by stage, mode and clock divergence
# The buffers are timed at FF on the hand-off SPEF with the functional
# constraints, and attributed to the first stage whose DEF holds them.
HOLD_DEF ?= $(FINAL)/$(TOP).def
HOLD_SPEF ?= $(VIEWS)/$(TOP)_FF.spef
HOLD_STAGE_DEFS ?= cts $(BUILD)/cts.def routed $(BUILD)/routed.def eco $(BUILD)/eco.def final $(FINAL)/$(TOP).def
HOLD_WORK ?= $(BUILD)/checks/hold_buffers
.PHONY: hold-buffers
hold-buffers: $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP)_FF.lib
	@CHECK_DEF=$(HOLD_DEF) CHECK_STAGE_DEFS="$(HOLD_STAGE_DEFS)" CHECK_LEFS="$(KIT_LEFS)" \
	  CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" CHECK_SPEF=$(HOLD_SPEF) CHECK_SDC=$(FUNC_SDC) \
	  CHECK_WORK=$(HOLD_WORK) $(CHECK_LAYOUT_COMMAND) scripts/hold_buffers.tcl 2>&1 \
	  | tee $(HOLD_WORK).log | grep -E '^(FIGURE |FAIL: |hold_buffers: )'

# Route check in both modes
# It fails on an illegal macro, a loose supply pin, an unrouted net, a rule
# violation of the router, a constraint that matches nothing, an
# unconstrained endpoint or a negative slack that signoff/pending does not
# list.
check-route: $(BUILD)/eco.odb
	@status=0; \
	for mode in func shift; do \
	  CHECK_ROUTE_DEF=$(BUILD)/eco.def CHECK_ROUTE_MODE=$$mode CHECK_ROUTE_SDC=constraints/$$mode.sdc \
	    $(LAYOUT) flow/check_route.tcl > $(BUILD)/logs/check_route_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|check_route): ' $(BUILD)/logs/check_route_$$mode.log || status=1; \
	  grep -q '^check_route: 0 failed' $(BUILD)/logs/check_route_$$mode.log || status=1; \
	done; \
	exit $$status

# The same check must fail on a layout that breaks each rule
check-route-bad:
	@mkdir -p $(BUILD)/logs
	@if CHECK_ROUTE_DEF=tests/cases/check_route_bad.def CHECK_ROUTE_MODE=func CHECK_ROUTE_SDC=tests/cases/check_route_bad.sdc \
	  CHECK_ROUTE_PENDING=/dev/null $(LAYOUT) flow/check_route.tcl > $(BUILD)/logs/check_route_bad.log 2>&1; then \
	  echo "check: the route check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL: ' $(BUILD)/logs/check_route_bad.log
	@test $$(grep -c '^FAIL: ' $(BUILD)/logs/check_route_bad.log) -ge 9
	@echo "check: the route check rejects the bad layout, as it must"

# Spare-cell islands of the final layout, and their power at TT
# The check counts the spares by kind and island and measures every cell of
# the function to the nearest island that holds every kind.
.PHONY: spare-cells spare-power
spare-cells: $(FINAL)/$(TOP).gds
	@mkdir -p $(BUILD)/logs
	@CHECK_LEFS="$(KIT_LEFS)" python3 scripts/spare_cells.py --def $(FINAL)/$(TOP).def 2>&1 | tee $(BUILD)/logs/spare_cells.log

spare-power: $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP)_TT.lib
	@CHECK_DEF=$(FINAL)/$(TOP).def CHECK_SPEF=$(VIEWS)/$(TOP)_TT.spef CHECK_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)" \
	  CHECK_SDC=$(FUNC_SDC) $(CHECK_LAYOUT_COMMAND) scripts/spare_power.tcl 2>&1 | tee $(BUILD)/logs/spare_power.log \
	  | grep -E '^(FIGURE |PASS: |FAIL: |spare_power: )'

# The project's own checks on the final layout and netlist
# Each check runs even when an earlier one failed, and the target fails if
# any did.
CHECK_LAYOUT_COMMAND = $$(make --no-print-directory -s -f tools/checks.mk print-CHECK_LAYOUT)
final-checks: $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib $(VIEWS)/$(TOP)_TT.lib
	@status=0; \
	for check in dfm_reserved_tracks dfm_padding dfm_clock_trunk; do \
	  CHECK_DEF=$(FINAL)/$(TOP).def $(CHECK_LAYOUT_COMMAND) scripts/$$check.tcl > $(BUILD)/logs/$$check.log 2>&1 || status=1; \
	  grep -E '^(FIGURE |PASS:|FAIL:)' $(BUILD)/logs/$$check.log || status=1; \
	done; \
	CHECK_DEF=$(FINAL)/$(TOP).def CHECK_SPEF=$(VIEWS)/$(TOP)_SS.spef CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_SDC=$(FUNC_SDC) \
	  $(CHECK_LAYOUT_COMMAND) scripts/clock_skew.tcl > $(BUILD)/logs/clock_skew_final.log 2>&1 || status=1; \
	grep -E '^(FIGURE |PASS:|FAIL:)' $(BUILD)/logs/clock_skew_final.log || status=1; \
	export CHECK_LEFS="$(KIT_LEFS)"; \
	python3 scripts/vt_share.py --def $(FINAL)/$(TOP).def || status=1; \
	python3 scripts/outline.py --def $(BUILD)/floorplan.def --netlist $(NETLIST) || status=1; \
	python3 scripts/xprop_reset.py --netlist $(FINAL)/$(TOP).v --work $(BUILD)/checks/xprop_reset || status=1; \
	python3 scripts/scan_shift.py --netlist $(FINAL)/$(TOP).v --work $(BUILD)/checks/scan_shift || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory spare-cells || status=1; \
	$(MAKE) --no-print-directory spare-power || status=1; \
	exit $$status

# Sign-off from a clean build
# Every stage is built again from the RTL to GDS, the ECO included. The
# sign-off command and the project's own checks then all run, whatever
# fails first, and the target fails if any of them did. While eco/ holds a
# change, the change is built on the new base and signed off after it. The whole run
# compares its figures with the committed runs/signoff.csv, so a drift
# from the record fails its record check. signoff-record runs the same
# build and writes the record instead, after a change that moves the
# figures; the file is then committed with that change.
SIGNOFF_RECORD ?=
.PHONY: signoff-record signoff-space
signoff: signoff-space
	$(MAKE) clean-flow
	$(MAKE) final views
	@status=0; \
	$(MAKE) check-route || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) views-readback abstract-route || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_RECORD) --out build/signoff || status=1; \
	if [ -n "$(wildcard eco/*.patch)" ]; then \
	  $(MAKE) eco-final eco-views || status=1; \
	  $(MAKE) eco-check-route || status=1; \
	  $(MAKE) eco-checks || status=1; \
	  $(MAKE) eco-equiv || status=1; \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out build/signoff-eco || status=1; \
	fi; \
	exit $$status

# Free space that a whole run needs
# The build folder holds the flow and the sign-off's work, and the sign-off
# copies the project once for each fault into the temporary folder. The
# run stops at once when either place has less than SIGNOFF_FREE_GB free.
SIGNOFF_FREE_GB ?= 20
signoff-space:
	@mkdir -p build
	@status=0; \
	for place in build $${TMPDIR:-/tmp}; do \
	  free=$$(df -Pk $$place/ | awk 'NR == 2 {printf "%.1f", $$4 / 1048576}'); \
	  if awk -v free=$$free -v need=$(SIGNOFF_FREE_GB) 'BEGIN {exit !(free < need)}'; then \
	    echo "signoff: $$free GB free in $$place, a whole run needs $(SIGNOFF_FREE_GB) GB"; status=1; \
	  else \
	    echo "signoff: $$free GB free in $$place"; \
	  fi; \
	done; \
	exit $$status

signoff-record:
	$(MAKE) signoff SIGNOFF_RECORD=--record

# Layout picture
# The picture is drawn at 0.25 um a pixel, where the macro names and the
# unit colours stay readable, and reduced to a small palette for the
# repository.
PICTURE ?= runs/scid-placed.png
picture: $(BUILD)/placed.odb
	@echo "flow: picture of $(BUILD)/placed.def"
	@PICTURE_DEF=$(BUILD)/placed.def PICTURE_FILE=$(BUILD)/placed.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl 2>&1 | { grep -E '^([a-z]+|Error): ' || true; }
	@convert $(BUILD)/placed.png -colors 64 \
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

# Equivalence check of the flow's last netlist against the RTL
# scan_en is held low and the scan outputs are left out on both sides,
# because the scan path exists only in the netlist.
.PHONY: equiv equiv-bad
EQUIV_NETLIST ?= $(FINAL)/$(TOP).v
EQUIV_BUDGET ?= 1200
EQUIV_SETTINGS = EQUIV_TOP=$(TOP) EQUIV_RTL="$(RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_CLOCKS="core_clk axi_clk" EQUIV_RESETS="core_rst_n axi_rst_n" \
  EQUIV_HELD_LOW=scan_en EQUIV_REMOVED_PORTS=scan_out EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET)

$(FINAL)/$(TOP).v: $(FINAL)/$(TOP).gds ;

equiv: $(EQUIV_NETLIST) $(NETLIST)
	@$(EQUIV_SETTINGS) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(BUILD)/equiv $(EQUIVALENCE)

# The same check must find the wrong gate of a bad netlist
# Only exit code 1, a difference shown by a trace, counts, because no answer
# or a refused input says nothing about the check. Each case changes the
# nearest two-input gate behind one port. A case that ends otherwise fails
# unless tests/cases/equiv_bad_misses.txt lists its port and gate, and at
# least one case must end with a trace.
EQUIV_BAD_PORTS := desc_ready axil_bvalid
equiv-bad: $(EQUIV_NETLIST) $(NETLIST)
	@traced=0; \
	for port in $(EQUIV_BAD_PORTS); do \
	  mkdir -p $(BUILD)/equiv-bad/$$port; \
	  python3 tests/cases/make_bad_netlist.py --port $$port $(EQUIV_NETLIST) $(BUILD)/equiv-bad/$$port/$(TOP).v \
	    | tee $(BUILD)/equiv-bad/$$port/gate.log; \
	  gate=$$(sed -n 's/^bad netlist: \([^ ]*\) changed .*/\1/p' $(BUILD)/equiv-bad/$$port/gate.log); \
	  status=0; \
	  $(EQUIV_SETTINGS) EQUIV_NETLIST=$(BUILD)/equiv-bad/$$port/$(TOP).v EQUIV_DIR=$(BUILD)/equiv-bad/$$port/run $(EQUIVALENCE) || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "check: the equivalence check finds the wrong gate $$gate behind $$port, as it must"; traced=1; \
	  elif grep -q "^$$port $$gate " tests/cases/equiv_bad_misses.txt; then \
	    echo "check: listed miss, the wrong gate $$gate behind $$port ended with exit $$status"; \
	  else \
	    echo "check: the equivalence check ended with exit $$status on the wrong gate $$gate behind $$port, where 1 was expected"; exit 1; \
	  fi; \
	done; \
	if [ $$traced -eq 0 ]; then echo "check: no wrong gate was found by a trace"; exit 1; fi

clean-flow:
	rm -rf $(BUILD) $(ECO_BUILD)

# Model, unit, bench and own-check tests, then the flow through routing
# Sign-off items that are not met yet stand in signoff/pending, so a listed
# miss keeps the verdict OPEN and anything else fails.
.PHONY: ci test-model test-units test-bench test-checks test-faults
test-model:
	python3 -m pytest -q tests/model

test-units:
	python3 tests/unit/run_frozen.py
	python3 tests/unit/run_ingest.py
	python3 tests/unit/run_combiner.py
	tests/unit/run_decoder.sh

# The bench runs once more with the project's own clock-gate models, which
# are the only ones that report to its idle check
test-bench:
	tests/run_signoff_ci.sh build/signoff-ci
	tests/run_bench.sh -j 4

test-checks:
	tests/run_checks.sh

# Deliberate bugs that the bench must catch
# Each flush step that aims at one core edge has a fault that breaks the
# flush only at that edge, so a step that moves off its edge leaves its
# fault uncaught and this check fails.
test-faults:
	tests/run_signoff_ci.sh build/signoff-faults faults

# The change's own configuration on the patched copy: its lock, design,
# bench and deliberate bugs, so that a patch that no longer applies or a
# case that no longer catches its fault stops the landing
.PHONY: test-eco test-eco-faults
test-eco: eco-src
	SIGNOFF_CONFIG=$(ECO_CONFIG) tests/run_signoff_ci.sh build/signoff-ci-eco lock,design,bench

test-eco-faults: eco-src
	SIGNOFF_CONFIG=$(ECO_CONFIG) tests/run_signoff_ci.sh build/signoff-eco-faults faults

# CI runs the tests and the layout side by side, each in order, at pinned
# thread counts: the sign-off checks of the RTL on SIGNOFF_JOBS cores and
# the flow on THREADS, which together stay within the machine's cores.
.PHONY: ci-tests ci-layout
define ci_step
	@start=$$(date +%s); $(MAKE) -j 1 $(1); echo "ci: $(1) took $$(( $$(date +%s) - start )) s"
endef

# The patched copy is made first, since both sides read it
ci:
	@start=$$(date +%s); $(if $(wildcard eco/*.patch),$(MAKE) eco-src &&) $(MAKE) -j 2 ci-tests ci-layout; \
	echo "ci: all took $$(( $$(date +%s) - start )) s"

ci-tests:
	$(call ci_step,test-model)
	$(call ci_step,test-units)
	$(call ci_step,test-bench)
	$(call ci_step,test-faults)
	$(call ci_step,test-checks)
	$(if $(wildcard eco/*.patch),$(call ci_step,test-eco))
	$(if $(wildcard eco/*.patch),$(call ci_step,test-eco-faults))

ci-layout:
	$(call ci_step,place check-floorplan check-floorplan-bad)
	$(call ci_step,early)
	$(call ci_step,check-route check-route-bad)
	$(call ci_step,equiv)
	$(call ci_step,equiv-bad)
	$(if $(wildcard eco/*.patch),$(call ci_step,eco-final eco-check-route))
	$(if $(wildcard eco/*.patch),$(call ci_step,eco-frozen))
	$(if $(wildcard eco/*.patch),$(call ci_step,eco-equiv))

# Functional ECO stages on the final database, active while eco/ holds
# patches of the sources
ifneq ($(wildcard eco/*.patch),)
include eco/eco.mk
endif
