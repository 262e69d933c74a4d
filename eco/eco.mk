# Change on the final database of the base layout
#
# The frozen design (rtl/, tb/, tests/, model/, flow/) stays as it is. The
# patches in eco/ are applied to a copy under $(ECO_BUILD)/src, which is
# synthesized with the same script. A metal-only change (ECO_KIND metal)
# then builds the changed logic from the base's spare cells on M1 to M4;
# a functional ECO (ECO_KIND cones) copies the changed cones into the base
# with new cells. The change's sign-off configuration is ECO_CONFIG.

ECO_BUILD ?= build/eco
ECO_CONFIG ?= signoff/$(TOP)_metal.toml
ECO_KIND ?= metal
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests/gen_cases.py tests/cases design.json
ECO_RTL_FILES = $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("$(ECO_SRC)/design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))' < /dev/null)
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-src eco-synth
# The patched copy, rebuilt when a patch or a patched file changes in content
$(ECO_BUILD)/src.stamp: FORCE
	$(call refresh_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) eco/cases -type f 2>/dev/null | sort),)

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb design.json $(ECO_SRC)/ && cp -r tests/gen_cases.py tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@if [ -d eco/cases ]; then cp -r eco/cases $(ECO_SRC)/tests/; fi
	@echo "eco: patched copy in $(ECO_SRC) from $(words $(ECO_PATCHES)) patches"
eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL with the block's script
$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call refresh_stamp,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(TOOL_VERSIONS) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(ECO_NETLIST): $(ECO_BUILD)/synth.stamp
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched RTL started"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DIR=$(@D) SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(ECO_BUILD)/logs/synth.log | { grep -E --line-buffered '^[a-z]+: ' || true; }
eco-synth: $(ECO_NETLIST)

# A stage of the change in the layout tool
ECO_LAYOUT = FLOW_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(ECO_BASE).odb ECO_EDITS=$(ECO_BUILD)/edits.tcl $(LAYOUT)
define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(2) started"
	@start=$$(date +%s); \
	$(ECO_LAYOUT) flow/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(2).log | { grep -E --line-buffered '^([a-z_]+: |FIGURE |FAIL: |PASS: )' || true; } ; \
	status=$${PIPESTATUS[0]}; echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/times.txt; \
	test $$status -eq 0
endef

# Release 1.3's base layers, the start of a metal-only change
# The fingerprint is committed; make base-fingerprint writes it again from
# FINGERPRINT_DEF, which must be the final DEF of the release's own build.
ECO_BASE := $(BUILD)/final/$(TOP)
ECO_FINGERPRINT ?= eco/base_layers_1_3.txt
.PHONY: base-fingerprint eco-base
base-fingerprint:
	@test -n "$(FINGERPRINT_DEF)" || { echo "eco: give FINGERPRINT_DEF, the final DEF of the release's build"; exit 2; }
	@python3 scripts/base_fingerprint.py --def $(FINGERPRINT_DEF) --write $(ECO_FINGERPRINT)

ifeq ($(ECO_KIND),metal)

# The rebuilt start must have the release's base layers
$(ECO_BUILD)/base.stamp: $(ECO_BASE).gds FORCE
	$(call refresh_stamp,$(ECO_BASE).def $(ECO_FINGERPRINT) scripts/base_fingerprint.py,)

$(ECO_BUILD)/base.checked: $(ECO_BUILD)/base.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@python3 scripts/base_fingerprint.py --def $(ECO_BASE).def --check $(ECO_FINGERPRINT) 2>&1 | tee $(ECO_BUILD)/logs/base.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@touch $@
eco-base: $(ECO_BUILD)/base.checked

# The changed logic, mapped onto spare cells
.PHONY: eco-map eco-route eco-final
$(ECO_BUILD)/map.stamp: $(ECO_BUILD)/base.checked $(ECO_NETLIST) FORCE
	$(call refresh_stamp,$(ECO_NETLIST) $(ECO_BASE).v $(ECO_BASE).def scripts/spare_map.py scripts/eco_patch.py scripts/eco_netlist.py $(SPARE_MAPPER),$(SLOW_LIBS) $(MACRO_LIBS) $(TOOL_VERSIONS))

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/map.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@python3 scripts/spare_map.py --base $(ECO_BASE).v --new $(ECO_NETLIST) --def $(ECO_BASE).def --libs $(SLOW_LIBS) $(MACRO_LIBS) \
	  --mapper $(SPARE_MAPPER) --edits $@.new --report $(ECO_BUILD)/spares.tsv 2>&1 | tee $(ECO_BUILD)/logs/map.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@mv $@.new $@
eco-map: $(ECO_BUILD)/edits.tcl

# The edits applied and their nets routed on M1 to M4, every other wire held
METAL_ROUTE_LAYOUT = FLOW_BUILD=$(ECO_BUILD) METAL_BASE_DEF=$(ECO_BASE).def METAL_BASE_DB=$(ECO_BASE).odb METAL_EDITS=$(ECO_BUILD)/edits.tcl $(LAYOUT)
$(ECO_BUILD)/routed.stamp: $(ECO_BUILD)/edits.tcl FORCE
	$(call refresh_stamp,$< $(ECO_BASE).def flow/metal_route.tcl scripts/metal_splice.py $(FLOW_LIBRARY),$(TOOL_VERSIONS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: route started"
	@start=$$(date +%s); \
	$(METAL_ROUTE_LAYOUT) flow/metal_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/route.log | { grep -E --line-buffered '^([a-z_]+: |FIGURE |FAIL: |PASS: )' || true; } ; \
	status=$${PIPESTATUS[0]}; echo "route $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/times.txt; \
	test $$status -eq 0 && test -f $@
eco-route: $(ECO_BUILD)/routed.odb

# Final database, netlist and GDS of the change, fill as in the base
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/routed.odb FORCE
	$(call refresh_stamp,$< flow/metal_final.tcl flow/gds.py $(FLOW_LIBRARY),$(TOOL_VERSIONS) $(CELL_GDS))

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final.stamp
	$(call run_eco_stage,metal_final,final)
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(TOP).def -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_out=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log | { grep -E '^gds: ' || true; }
eco-final: $(ECO_BUILD)/final/$(TOP).gds

# Frozen check of the change against the base
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/final/$(TOP).gds
	signoff run $(ECO_CONFIG) --only frozen --out build/signoff-eco-frozen

ECO_ROUTE_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_STAGE_DEFS := eco_final $(ECO_BUILD)/final/$(TOP).def

else

# Patch of the final netlist: changed registers, cones copied, dead gates

.PHONY: eco-patch eco-route eco-repair eco-final
$(ECO_BUILD)/patch.stamp: $(ECO_NETLIST) $(ECO_BASE).gds FORCE
	$(call refresh_stamp,$(ECO_NETLIST) $(ECO_BASE).v scripts/eco_patch.py scripts/eco_netlist.py,$(SLOW_LIBS) $(MACRO_LIBS))

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/patch.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@python3 scripts/eco_patch.py --base $(ECO_BASE).v --new $(ECO_NETLIST) --libs $(SLOW_LIBS) $(MACRO_LIBS) \
	  --tcl $@.new --report $(ECO_BUILD)/patch.tsv 2>&1 | tee $(ECO_BUILD)/logs/patch.log; test $${PIPESTATUS[0]} -eq 0
	@mv $@.new $@
eco-patch: $(ECO_BUILD)/edits.tcl

# The new cells placed and their nets routed on the base database
$(ECO_BUILD)/routed.stamp: $(ECO_BUILD)/edits.tcl FORCE
	$(call refresh_stamp,$< $(ECO_BASE).def flow/eco_cones.tcl $(FLOW_LIBRARY),$(TOOL_VERSIONS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.stamp
	$(call run_eco_stage,eco_cones,route)
eco-route: $(ECO_BUILD)/routed.odb

# Timing repair on the extracted wires, as the base flow's ECO stage
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/routed.odb FORCE
	$(call refresh_stamp,$< flow/eco_cones_repair.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS) $(FAST_LIBS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	$(call run_eco_stage,eco_cones_repair,repair)
eco-repair: $(ECO_BUILD)/eco.odb

# Fill, final database, netlist and GDS of the ECO
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb FORCE
	$(call refresh_stamp,$< flow/final.tcl flow/gds.py $(FLOW_LIBRARY),$(TOOL_VERSIONS) $(CELL_GDS))

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final.stamp
	$(call run_eco_stage,final,final)
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(TOP).def -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_out=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log | { grep -E '^gds: ' || true; }
eco-final: $(ECO_BUILD)/final/$(TOP).gds

ECO_ROUTE_DEF := $(ECO_BUILD)/eco.def
ECO_STAGE_DEFS := eco_route $(ECO_BUILD)/routed.def eco_repair $(ECO_BUILD)/eco.def eco_final $(ECO_BUILD)/final/$(TOP).def

endif

# Hand-off views of the ECO layout, each corner in a session of its own
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_LAYOUT = FLOW_BUILD=$(ECO_BUILD) $(LAYOUT)
.PHONY: eco-views eco-views-readback eco-abstract-route eco-checks eco-check-route eco-equiv
eco-views: $(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP)_func.sdc $(ECO_VIEWS)/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).lib)
	@ls -l $^ $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef) | awk '{print "views: " $$NF " " $$5 " bytes"}'

$(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).v: $(ECO_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@cp $(ECO_FINAL)/$(notdir $@) $@

$(ECO_VIEWS)/$(TOP).lef: $(ECO_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@$(ECO_VIEW_LAYOUT) flow/abstract.tcl 2>&1 | tee $(ECO_BUILD)/logs/abstract.log | { grep -E '^views: ' || true; }

$(ECO_VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@{ echo "# Generated by make eco-views from $(FUNC_SDC), without set_driving_cell"; grep -v set_driving_cell $<; } > $@

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_FINAL)/$(TOP).gds $(ECO_VIEWS)/model.sdc flow/views.tcl
	@VIEW_CORNER=$* VIEW_LIBS="$(subst _SS_,_$*_,$(SLOW_LIBS)) $(MACRO_LIBS)" VIEW_SDC=$(ECO_VIEWS)/model.sdc \
	$(ECO_VIEW_LAYOUT) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$*.log | { grep -E '^views: ' || true; }

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_VIEWS)/$(TOP)_SS.lib constraints/%.sdc
	@VIEW_MODE=$* $(ECO_VIEW_LAYOUT) flow/sdc_view.tcl 2>&1 | tee $(ECO_BUILD)/logs/sdc_view_$*.log | { grep -E '^views: ' || true; }

eco-views-readback: eco-views
	@CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" python3 scripts/read_views.py --views $(ECO_VIEWS) --design $(ECO_FINAL)/$(TOP).odb \
	  --work $(ECO_BUILD)/checks/read_views 2>&1 | tee $(ECO_BUILD)/logs/read_views.log

eco-abstract-route: $(ECO_VIEWS)/$(TOP).lef
	@ABSTRACT_LEF=$(ECO_VIEWS)/$(TOP).lef ABSTRACT_WORK=$(ECO_BUILD)/checks/abstract_route $(CHECK_LAYOUT_COMMAND) scripts/abstract_route.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/abstract_route.log | grep -E '^(FIGURE |PASS: |FAIL: |abstract_route: )'

# Route check of the ECO in both modes
eco-check-route: $(ECO_BUILD)/final/$(TOP).gds
	@status=0; \
	for mode in func shift; do \
	  CHECK_ROUTE_DEF=$(ECO_ROUTE_DEF) CHECK_ROUTE_MODE=$$mode CHECK_ROUTE_SDC=constraints/$$mode.sdc \
	    $(ECO_VIEW_LAYOUT) flow/check_route.tcl > $(ECO_BUILD)/logs/check_route_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|check_route): ' $(ECO_BUILD)/logs/check_route_$$mode.log || status=1; \
	  grep -q '^check_route: 0 failed' $(ECO_BUILD)/logs/check_route_$$mode.log || status=1; \
	done; \
	exit $$status

# Direct proof of the change's netlist against the patched RTL
# It runs apart from the two proofs below, since its answer is not needed
# for them; a run that ends without an answer says so and fails. The hints
# come from the synthesis of the patched RTL, or with
# ECO_DIRECT_STAGES=build/flow/synth/stages from the base's synthesis,
# whose register names the change's netlist keeps.
ECO_DIRECT_STAGES ?= $(ECO_BUILD)/synth/stages
ECO_DIRECT_DIR ?= $(ECO_BUILD)/equiv-direct
.PHONY: eco-equiv-direct
eco-equiv-direct: $(ECO_FINAL)/$(TOP).gds $(ECO_NETLIST)
	@$(EQUIV_SETTINGS) EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_STAGES=$(ECO_DIRECT_STAGES) \
	  EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_DIR=$(ECO_DIRECT_DIR) $(EQUIVALENCE)

# Equivalence of the ECO netlist with the patched RTL, in two proofs
# The netlist synthesized from the patched RTL is proved equal to it, and
# the ECO netlist equal to that netlist by the sign-off's own check. The
# direct proof of the ECO netlist against the patched RTL ended without an
# answer after 865 s of its 1,200 s with either set of hints: no relation
# between the registers was found, and 1,002 registers had no partner.
eco-equiv: $(ECO_FINAL)/$(TOP).gds $(ECO_NETLIST)
	@$(EQUIV_SETTINGS) EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_STAGES=$(ECO_BUILD)/synth/stages \
	  EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(ECO_BUILD)/equiv $(EQUIVALENCE)
	@signoff run $(ECO_CONFIG) --only equiv --out build/signoff-eco-equiv

# The project's own checks on the ECO layout, as on the base
eco-checks: $(ECO_FINAL)/$(TOP).gds $(ECO_VIEWS)/$(TOP)_SS.lib $(ECO_VIEWS)/$(TOP)_FF.lib
	@status=0; \
	for check in dfm_reserved_tracks dfm_padding dfm_clock_trunk; do \
	  CHECK_DEF=$(ECO_FINAL)/$(TOP).def $(CHECK_LAYOUT_COMMAND) scripts/$$check.tcl > $(ECO_BUILD)/logs/$$check.log 2>&1 || status=1; \
	  grep -E '^(FIGURE |PASS:|FAIL:)' $(ECO_BUILD)/logs/$$check.log || status=1; \
	done; \
	CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_SPEF=$(ECO_VIEWS)/$(TOP)_SS.spef CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_SDC=$(FUNC_SDC) \
	  $(CHECK_LAYOUT_COMMAND) scripts/clock_skew.tcl > $(ECO_BUILD)/logs/clock_skew_final.log 2>&1 || status=1; \
	grep -E '^(FIGURE |PASS:|FAIL:)' $(ECO_BUILD)/logs/clock_skew_final.log || status=1; \
	export CHECK_LEFS="$(KIT_LEFS)"; \
	python3 scripts/vt_share.py --def $(ECO_FINAL)/$(TOP).def || status=1; \
	python3 scripts/xprop_reset.py --netlist $(ECO_FINAL)/$(TOP).v --work $(ECO_BUILD)/checks/xprop_reset || status=1; \
	python3 scripts/scan_shift.py --netlist $(ECO_FINAL)/$(TOP).v --work $(ECO_BUILD)/checks/scan_shift || status=1; \
	if [ -f $(ECO_BUILD)/spares.tsv ]; then \
	  awk -F '\t' '$$1 == "gate" || $$1 == "flop" {print $$3}' $(ECO_BUILD)/spares.tsv | sort -u > $(ECO_BUILD)/used_spares.txt; \
	  python3 scripts/spare_cells.py --def $(ECO_FINAL)/$(TOP).def --used $(ECO_BUILD)/used_spares.txt \
	    > $(ECO_BUILD)/logs/spare_cells.log 2>&1 || status=1; \
	  grep -E '^(FIGURE |PASS:|FAIL:|spare_cells: (island|after))' $(ECO_BUILD)/logs/spare_cells.log || status=1; \
	fi; \
	$(MAKE) --no-print-directory hold-buffers HOLD_WORK=$(ECO_BUILD)/checks/hold_buffers HOLD_DEF=$(ECO_FINAL)/$(TOP).def HOLD_SPEF=$(ECO_VIEWS)/$(TOP)_FF.spef \
	  HOLD_STAGE_DEFS="cts $(BUILD)/cts.def routed $(BUILD)/routed.def eco $(BUILD)/eco.def final $(FINAL)/$(TOP).def $(ECO_STAGE_DEFS)" || status=1; \
	exit $$status

# Picture of the change's layout with its cells marked
# A metal-only change marks the spares that it uses and the revision tie
# that it moves to; a functional ECO marks the cells that it adds.
.PHONY: eco-picture
ifeq ($(ECO_KIND),metal)
$(ECO_BUILD)/marked_cells.txt: $(ECO_BUILD)/final/$(TOP).gds
	@awk -F '\t' '$$1 == "gate" || $$1 == "flop" {print $$3} $$1 == "tie_swap" {print $$3}' $(ECO_BUILD)/spares.tsv | sort -u > $@
	@echo "picture: $$(wc -l < $@) cells marked, used spares and the moved revision tie"
ECO_MARKED_KEY := used spares and revision tie
else
$(ECO_BUILD)/marked_cells.txt: $(ECO_BUILD)/final/$(TOP).gds
	@python3 -c 'import re, sys; names = lambda path: set(re.findall(r"^\s*- (\S+) (?!FILLER)\w+ ", open(path).read().split("END COMPONENTS")[0], re.M)); \
	  print("\n".join(sorted(names(sys.argv[2]) - names(sys.argv[1]))))' $(FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).def > $@
	@echo "picture: $$(wc -l < $@) cells added by the ECO"
ECO_MARKED_KEY := ECO cells
endif

eco-picture: $(ECO_BUILD)/marked_cells.txt
	@PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_FILE=$(ECO_BUILD)/routed.png PICTURE_RESOLUTION=0.25 PICTURE_MARKED=$< PICTURE_MARKED_KEY="$(ECO_MARKED_KEY)" PICTURE_MARKED_LABELS=$(filter metal,$(ECO_KIND)) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_marked.tcl 2>&1 | { grep -E '^([a-z]+|Error): ' || true; }
	@convert $(ECO_BUILD)/routed.png -colors 64 \
	  -set comment "Generated by make eco-picture (flow/picture_marked.tcl) from the change's final layout" runs/scid-eco-routed.png
	@echo "picture: wrote runs/scid-eco-routed.png"
