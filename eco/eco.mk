# Flush ECO of release 1.2 on the final database of release 1.1
#
# The frozen design (rtl/, tb/, tests/, model/, flow/) stays as release 1.1.
# The patches in eco/ are applied to a copy under $(ECO_BUILD)/src, which is
# synthesized with the same script; the ECO stage then copies the changed
# cones into the base flow's final database.

ECO_BUILD ?= build/eco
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

# Patch of the final netlist: changed registers, cones copied, dead gates
ECO_BASE := $(BUILD)/final/$(TOP)
ECO_LAYOUT = FLOW_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(ECO_BASE).odb ECO_EDITS=$(ECO_BUILD)/edits.tcl $(LAYOUT)
define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(2) started"
	@start=$$(date +%s); \
	$(ECO_LAYOUT) flow/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(2).log | { grep -E --line-buffered '^([a-z_]+: |FIGURE )' || true; } ; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/times.txt
endef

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
	$(call refresh_stamp,$< $(ECO_BASE).def flow/eco_flush.tcl $(FLOW_LIBRARY),$(TOOL_VERSIONS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.stamp
	$(call run_eco_stage,eco_flush,route)
eco-route: $(ECO_BUILD)/routed.odb

# Timing repair on the extracted wires, as the base flow's ECO stage
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/routed.odb FORCE
	$(call refresh_stamp,$< flow/eco.tcl $(FLOW_LIBRARY) $(FUNC_SDC),$(TOOL_VERSIONS) $(FAST_LIBS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	$(call run_eco_stage,eco,repair)
eco-repair: $(ECO_BUILD)/eco.odb

# Fill, final database, netlist and GDS of the ECO
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb FORCE
	$(call refresh_stamp,$< flow/final.tcl flow/gds.py $(FLOW_LIBRARY),$(TOOL_VERSIONS) $(CELL_GDS))

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final.stamp
	$(call run_eco_stage,final,final)
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(TOP).def -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_out=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log | { grep -E '^gds: ' || true; }
eco-final: $(ECO_BUILD)/final/$(TOP).gds
