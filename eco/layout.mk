# Release 1.1 layouts: a functional ECO on release 1.0's final databases
# Included at the end of the Makefile, since it uses the partition's file list and recipes.

EA := $(BUILD)/eco/acq_accum
# Release 1.1's steps run on a pinned thread count, whatever THREADS the build of release 1.0
# takes, so that they repeat run 11 exactly (its synthesis counts the threads among its inputs).
# The setting is private to each target, so that release 1.0's steps behind them keep THREADS.
ECO_THREADS := 4
ECO_ACCUM_SOURCES = $(addprefix $(ECO_SRC)/,$(ACCUM_FILES))

# The patched RTL, synthesized as release 1.0's was
$(EA)/files.f: eco-sources
	$(call file_list,$(ECO_ACCUM_SOURCES))

$(EA)/synth.stamp: $(EA)/files.f FORCE
	$(call stamp,$(ECO_ACCUM_SOURCES) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES) $(EA)/files.f,$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(ACCUM_KEEP_MODULES))

$(EA)/synth/acq_accum.v: $(EA)/synth.stamp
	$(call synthesize,acq_accum,$(EA)/files.f,$(ACCUM_SDC),$(EA)/synth,,$(ACCUM_KEEP_MODULES))

.PHONY: eco-accum-synth
eco-accum-synth: $(EA)/synth/acq_accum.v

# The patch: the registers whose next state changed and the gates that bring it, against the
# netlist of release 1.0's final layout
# The patch gates the bank's hit candidate with threshold_enabled, a new register of the
# configuration that always equals |threshold: the script brings that register in and finds the
# start nets that its bit may gate, in place of copying the target's gates.
ECO_CONES = $(PYTHON) flow/common/eco_cones.py --liberty $(SLOW_LIBS) $(MACRO_LIBS)
ECO_ACCUM_TERM := u_config.threshold_enabled$$_SDFFE_PP0P_

$(EA)/patch.stamp: $(EA)/synth/acq_accum.v $(A)/final.odb FORCE
	$(call stamp,$(EA)/synth/acq_accum.v $(A)/final.v flow/common/eco_cones.py,$(SLOW_LIBS) $(MACRO_LIBS) $(ECO_ACCUM_TERM))

$(EA)/patch.txt: $(EA)/patch.stamp
	@echo "eco: cones of $(EA)/synth/acq_accum.v against $(A)/final.v"
	@$(ECO_CONES) --start $(A)/final.v --target $(EA)/synth/acq_accum.v --term-register '$(ECO_ACCUM_TERM)' --patch $@.new \
	  --summary $(EA)/cones.json > $(EA)/cones.log 2>&1 || { cat $(EA)/cones.log; exit 1; }
	@mv $@.new $@
	@grep -E "changed|gate|cells and" $(EA)/cones.log

# The ECO stage on release 1.0's final database; it writes the final database, DEF, netlist
# and SPEF, and the netlist is then compared with the patched synthesis on random patterns
$(EA)/eco.stamp: $(EA)/patch.txt FORCE
	$(call stamp,$(EA)/patch.txt $(A)/final.def $(A)/final.spef $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl checks.tcl functional_eco.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(EA)/final.odb: export FLOW_START = $(A)
$(EA)/final.odb: export FLOW_ECO_PATCH = $(EA)/patch.txt
$(EA)/final.odb: $(EA)/eco.stamp
	$(call layout_stage,acq_accum,functional_eco,$(EA),$(EA)/synth/acq_accum.v,$(ACCUM_SDC))
	@$(ECO_CONES) --start $(EA)/final.v --target $(EA)/synth/acq_accum.v --expect-equal \
	  > $(EA)/final_cones.log 2>&1; status=$$?; tail -1 $(EA)/final_cones.log; test $$status -eq 0 || { rm -f $@; exit 1; }
	@cp $(A)/scan_chains.txt $(A)/floorplan.def $(EA)/

.PHONY: eco-accum-patch eco-accum-layout
eco-accum-patch: $(EA)/patch.txt
eco-accum-layout: $(EA)/final.odb

# Stream out, as release 1.0's partition
$(EA)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(EA)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PICTURE_LEFS) --reference-dir $(EA)

$(EA)/gds.stamp: $(EA)/final.odb FORCE
	$(call stamp,$(EA)/final.def $(KIT_GDS),$(PLATFORM_DIR) $(EMPTY_CELLS))

$(EA)/final.gds: $(EA)/gds.stamp $(EA)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_accum -rd in_def=$(EA)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(EA)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(EA)/gds.log 2>&1 || { tail -20 $(EA)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(EA)/gds.log

# Views for the top, each corner's timing view in a session of its own
$(EA)/views.stamp: $(EA)/final.odb FORCE
	$(call stamp,$(EA)/final.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl views.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(EA)/views/acq_accum.lef $(EA)/views/acq_accum.v $(EA)/views/acq_accum_slow.lib &: $(EA)/views.stamp
	$(call layout_stage,acq_accum,views,$(EA),$(EA)/synth/acq_accum.v,$(ACCUM_SDC),,slow)

$(EA)/views/acq_accum_typical.lib $(EA)/views/acq_accum_fast.lib: $(EA)/views/acq_accum_%.lib: $(EA)/views.stamp
	$(call layout_stage,acq_accum,views,$(EA),$(EA)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

ECO_ACCUM_VIEWS := $(addprefix $(EA)/views/,acq_accum.lef acq_accum.v acq_accum_slow.lib acq_accum_typical.lib acq_accum_fast.lib)

$(EA)/final.png: $(EA)/final.odb
	$(call picture,$(EA)/final.def,$@,$(PICTURE_LEFS))

.PHONY: eco-accum-final
eco-accum-final: $(EA)/final.gds $(ECO_ACCUM_VIEWS) $(EA)/final.png

# Top: release 1.0's layout with the ECO's partition
# The top keeps its cells, places, wires and pins: its final database and files are release 1.0's,
# once the ECO's partition LEF is seen to equal release 1.0's (pins, size and blockages). Its GDS,
# views, flat timing and port budgets are made again with the ECO's partition.
ET := $(BUILD)/eco/acq_top
ECO_ABSTRACTS := $(EA)/views/acq_accum.lef $(foreach corner,slow typical fast,$(EA)/views/acq_accum_$(corner).lib)
ECO_TOP_PICTURE_LEFS := $(PICTURE_LEFS) $(EA)/views/acq_accum.lef
ECO_TOP_KEPT := final.odb final.def final.v final.spef final.port_clocks.txt power_sources.toml scan_chains.txt

$(ET)/final.odb: $(T)/final.odb $(EA)/views/acq_accum.lef
	@mkdir -p $(ET)
	@grep -v '^#' $(A)/views/acq_accum.lef > $(ET)/lef.release_1_0
	@grep -v '^#' $(EA)/views/acq_accum.lef > $(ET)/lef.release_1_1
	@if ! diff $(ET)/lef.release_1_0 $(ET)/lef.release_1_1 > $(ET)/lef.diff; then \
	  head -20 $(ET)/lef.diff; echo "eco: the ECO's partition LEF differs from release 1.0's, so the top can't keep its layout"; exit 1; fi
	@echo "eco: the ECO's partition LEF equals release 1.0's; the top keeps its layout"
	@for file in $(ECO_TOP_KEPT); do cp $(T)/$$file $(ET)/$$file.new && mv $(ET)/$$file.new $(ET)/$$file; done

$(ET)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(EA)/views/acq_accum.lef
	@mkdir -p $(ET)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_TOP_PICTURE_LEFS) --reference-dir $(ET)

$(ET)/gds.stamp: $(ET)/final.odb $(EA)/final.gds FORCE
	$(call stamp,$(ET)/final.def $(KIT_GDS) $(EA)/final.gds $(EA)/views/acq_accum.lef,$(PLATFORM_DIR) $(EMPTY_CELLS))

$(ET)/final.gds: $(ET)/gds.stamp $(ET)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_top -rd in_def=$(ET)/final.def \
	  -rd in_files="$(KIT_GDS) $(EA)/final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(ET)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ET)/gds.log 2>&1 || { tail -20 $(ET)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(ET)/gds.log

# The stages below read the ECO's partition views through ABSTRACTS
ECO_TOP_TARGETS = $(ET)/views/acq_top.lef $(ET)/views/acq_top.v $(ET)/views/acq_top_slow.lib \
  $(ET)/views/acq_top_typical.lib $(ET)/views/acq_top_fast.lib $(FLAT_RUNS:%=$(ET)/flat/%.summary.txt) \
  $(ET)/budgets_final/budgets.txt
$(ECO_TOP_TARGETS): ABSTRACTS = $(ECO_ABSTRACTS)

$(ET)/views.stamp: $(ET)/final.odb $(ECO_ABSTRACTS) FORCE
	$(call stamp,$(ET)/final.def $(ECO_ABSTRACTS) $(call TOP_STAGE_FILES,views.tcl),$(PLATFORM_DIR))

$(ET)/views/acq_top.lef $(ET)/views/acq_top.v $(ET)/views/acq_top_slow.lib &: $(ET)/views.stamp
	$(call layout_stage,acq_top,views,$(ET),$(ET)/final.v,$(TOP_SDC),,slow)

$(ET)/views/acq_top_typical.lib $(ET)/views/acq_top_fast.lib: $(ET)/views/acq_top_%.lib: $(ET)/views.stamp
	$(call layout_stage,acq_top,views,$(ET),$(ET)/final.v,$(TOP_SDC),,$*)

ECO_TOP_VIEWS := $(addprefix $(ET)/views/,acq_top.lef acq_top.v acq_top_slow.lib acq_top_typical.lib acq_top_fast.lib)

# Flat timing of both levels on the ECO's netlists and extracted wires, one session a corner and mode
$(ET)/flat.stamp: $(ET)/final.odb $(ECO_ABSTRACTS) FORCE
	$(call stamp,$(ET)/final.v $(ET)/final.spef $(EA)/views/acq_accum.v $(wildcard $(EA)/views/acq_accum_*.spef) $(ECO_ABSTRACTS) $(call TOP_STAGE_FILES,flat_timing.tcl),$(PLATFORM_DIR))

$(FLAT_RUNS:%=$(ET)/flat/%.summary.txt): $(ET)/flat/%.summary.txt: $(ET)/flat.stamp
	$(call layout_stage,acq_top,flat_timing,$(ET)/flat,$(ET)/final.v,$(TOP_SDC),,$*)

# The routed port delays against the partition's budgets
$(ET)/budgets_final.stamp: $(ET)/final.odb $(ECO_ABSTRACTS) FORCE
	$(call stamp,$(ET)/final.def $(ET)/final.spef $(ECO_ABSTRACTS) $(call TOP_STAGE_FILES,budgets.tcl checks.tcl),$(PLATFORM_DIR))

$(ET)/budgets_final/budgets.txt: $(ET)/budgets_final.stamp
	$(call layout_stage,acq_top,budgets,$(ET)/budgets_final,$(ET)/final.odb,$(TOP_SDC))

$(ET)/final.png: $(ET)/final.odb
	$(call picture,$(ET)/final.def,$@,$(ECO_TOP_PICTURE_LEFS),flow/acq_top/picture.tcl)

.PHONY: eco-top-final eco-top-flat-timing eco
eco-top-flat-timing: $(FLAT_RUNS:%=$(ET)/flat/%.summary.txt)
eco-top-final: $(ET)/final.gds $(ECO_TOP_VIEWS) eco-top-flat-timing $(ET)/budgets_final/budgets.txt $(ET)/final.png

# The whole release 1.1 layout from release 1.0's databases
eco: eco-accum-final eco-top-final eco-hit-paths

# Memory BIST on the ECO's final netlists, with the delays of its layouts at SS and FF, one
# thread a run and the four runs side by side
ECO_NETLIST_CHECKS := $(BUILD)/eco/netlist_checks
.PHONY: eco-bist-netlist
eco-bist-netlist: eco-accum-final eco-top-final
	$(MAKE) -j4 --no-print-directory bist-netlist CHECK_TOP_DIR=$(ET) CHECK_ACCUM_DIR=$(EA) \
	  CHECKS_DIR=$(ECO_NETLIST_CHECKS) CHECKS_THREADS=1

# The project's own checks on the ECO: floorplan and scan targets, scan shift through every chain
# of the final netlists, the reset X checks and the bin latency on the patched RTL, and the clock
# tree targets at the port registers, and the top's layout kept byte for byte with the test of that
# check. The bin latency's bad-input runs test the check itself and stay with release 1.0.
ECO_CHECK_VARS = CHECK_ACCUM_DIR=$(EA) CHECK_TOP_DIR=$(ET) CHECKS_DIR=$(ECO_NETLIST_CHECKS) \
  CHECK_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CHECK_RTL))"
.PHONY: eco-own-checks
eco-own-checks: eco-sources
	$(MAKE) -j1 --no-print-directory check-floorplan-accum check-floorplan-top scan-shift-accum scan-shift-top \
	  xcheck-accum xcheck-top bin-latency $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory check-eco-top-kept test-check-eco-top-kept
	python3 tests/check_clock_tree.py --arrivals $(EA)/final.port_clocks.txt --clocks clk ring_clk \
	  --max-skew $(PORT_SKEW_PS) --max-insertion $(ACCUM_INSERTION_PS)
	python3 tests/check_clock_tree.py --arrivals $(ET)/final.port_clocks.txt --clocks clk ring_clk \
	  --max-skew $(PORT_SKEW_PS) --max-insertion $(TOP_INSERTION_PS)

# Sign-off of the ECO, partition first, one run at a time
.PHONY: signoff-eco signoff-accum-eco signoff-top-eco
signoff-eco:
	$(MAKE) --no-print-directory signoff-accum-eco
	$(MAKE) --no-print-directory signoff-top-eco

signoff-accum-eco:
	signoff run signoff/acq_accum_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/acq_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The ECO configurations from the ECO's changes: make eco-signoff-configs writes them, and
# check-eco-signoff-configs fails when the committed ones differ
.PHONY: eco-signoff-configs check-eco-signoff-configs
eco-signoff-configs: $(EA)/final.odb
	$(PYTHON) eco/signoff_configs.py --changes $(EA)/eco_changes.txt --goals eco/goals.txt

check-eco-signoff-configs: $(EA)/final.odb
	$(PYTHON) eco/signoff_configs.py --changes $(EA)/eco_changes.txt --goals eco/goals.txt --check

# Hand-off of release 1.1: both levels' ECO databases and views, read back, with the integration
# tables of doc/integration_tables_1_1.rst checked against them
.PHONY: eco-handoff eco-integration-tables
ECO_HANDOFF_VARS = HANDOFF_FROM=$(BUILD)/eco HANDOFF=$(BUILD)/eco/handoff HANDOFF_BUILD=eco \
  HANDOFF_RUN=11 INTEGRATION_TABLES=doc/integration_tables_1_1.rst
eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO_HANDOFF_VARS)

# The hit compare paths from registers into the hit and drop registers, on release 1.0's final
# partition and on the ECO's (flow/acq_accum/hit_paths.tcl)
$(A)/hit_paths.txt: $(A)/final.odb flow/acq_accum/hit_paths.tcl
	$(call layout_stage,acq_accum,hit_paths,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC))

$(EA)/hit_paths.txt: $(EA)/final.odb flow/acq_accum/hit_paths.tcl
	$(call layout_stage,acq_accum,hit_paths,$(EA),$(EA)/synth/acq_accum.v,$(ACCUM_SDC))

.PHONY: eco-hit-paths
eco-hit-paths: $(A)/hit_paths.txt $(EA)/hit_paths.txt

# Every release 1.1 step that runs a tool takes ECO_THREADS
ECO_PINNED := $(EA)/synth.stamp $(EA)/synth/acq_accum.v $(EA)/patch.stamp $(EA)/eco.stamp $(EA)/final.odb \
  $(EA)/views.stamp $(ECO_ACCUM_VIEWS) $(EA)/hit_paths.txt $(A)/hit_paths.txt \
  $(ET)/views.stamp $(ECO_TOP_VIEWS) $(ET)/flat.stamp $(FLAT_RUNS:%=$(ET)/flat/%.summary.txt) \
  $(ET)/budgets_final.stamp $(ET)/budgets_final/budgets.txt
$(ECO_PINNED): private override THREADS = $(ECO_THREADS)

# The top's layout kept from release 1.0: its DEF, netlist and SPEF compared byte for byte with
# release 1.0's. This stands in for the sign-off's [frozen] check at the top, which refuses a
# start that equals the final layout (signoff/pending).
ECO_TOP_COMPARED := final.def final.v final.spef
.PHONY: check-eco-top-kept test-check-eco-top-kept
check-eco-top-kept:
	@for file in $(ECO_TOP_COMPARED); do \
	  cmp -s $(T)/$$file $(ECO_KEPT_DIR)/$$file || { echo "check-eco-top-kept: FAIL, $(ECO_KEPT_DIR)/$$file differs from $(T)/$$file"; exit 1; }; \
	  echo "check-eco-top-kept: $$file equals release 1.0's ($$(sha256sum < $(T)/$$file | cut -c1-16))"; done
	@echo "check-eco-top-kept: pass, the top keeps release 1.0's cells, places, wires, pins and outline"
ECO_KEPT_DIR ?= $(ET)

# Move one cell of a copy of the top's DEF by one site, and see the check refuse it
ECO_KEPT_TEST := $(BUILD)/eco/kept_test
test-check-eco-top-kept:
	@rm -rf $(ECO_KEPT_TEST) && mkdir -p $(ECO_KEPT_TEST)
	@for file in $(ECO_TOP_COMPARED); do cp $(ET)/$$file $(ECO_KEPT_TEST)/; done
	@$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  text, count = re.subn(r"(\+ PLACED \( )(\d+)( \d+ \) N ;)", lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3), text, count=1); \
	  open(path, "w").write(text); sys.exit(0 if count == 1 else "test-check-eco-top-kept: no placed cell to move")' $(ECO_KEPT_TEST)/final.def
	@if $(MAKE) --no-print-directory check-eco-top-kept ECO_KEPT_DIR=$(ECO_KEPT_TEST) > $(ECO_KEPT_TEST).log 2>&1; then \
	  echo "test-check-eco-top-kept: the moved cell passed the check"; exit 1; fi
	@grep FAIL $(ECO_KEPT_TEST).log
	@echo "test-check-eco-top-kept: pass, the check refused the moved cell"
