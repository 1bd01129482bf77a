# Release 2.0.1 layout: a metal-only ECO of the top on release 2.0's final layout
# Included at the end of the Makefile, since it uses the top's file list and recipes.

include tools/eco.mk

ET := $(BUILD)/eco/acq_top
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_FILES))

# The patched RTL, synthesized as release 2.0's top was
$(ET)/files.f: eco-sources
	$(call file_list,$(ECO_TOP_SOURCES))

$(ET)/synth.stamp: $(ET)/files.f $(P)/acq_accum.lef FORCE
	$(call stamp,$(ECO_TOP_SOURCES) $(TOP_SDC) $(SDC_FILES) $(TOOL_FILES) $(ET)/files.f $(ABSTRACTS),$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(TOP_KEEP_MODULES))

$(ET)/synth/acq_top.v: $(ET)/synth.stamp
	$(call synthesize,acq_top,$(ET)/files.f,$(TOP_SDC),$(ET)/synth,acq_accum,$(TOP_KEEP_MODULES),$(P)/acq_accum_slow.lib)

.PHONY: eco-top-synth
eco-top-synth: $(ET)/synth/acq_top.v

# The changed cones against release 2.0's final netlist, spare cells left out
ECO_CONES = $(PYTHON) flow/eco/eco_cones.py --liberty $(SLOW_LIBS) $(MACRO_LIBS) $(P)/acq_accum_slow.lib
ECO_SPARES = $(PYTHON) flow/eco/eco_spares.py
ECO_LEFS = $(PICTURE_LEFS) $(P)/acq_accum.lef
ECO_TERM_BITS := 4
PYTHON_EXE ?= /opt/eda/bin/python3

$(ET)/patch.stamp: $(ET)/synth/acq_top.v $(T)/final.odb FORCE
	$(call stamp,$(ET)/synth/acq_top.v $(T)/final.v flow/eco/eco_cones.py $(ABSTRACTS),$(SLOW_LIBS) $(MACRO_LIBS) $(ECO_TERM_BITS))

$(ET)/patch.txt: $(ET)/patch.stamp
	@echo "eco: cones of $(ET)/synth/acq_top.v against $(T)/final.v"
	@$(ECO_CONES) --start $(T)/final.v --target $(ET)/synth/acq_top.v --exclude '^spare_' --or-term $(ECO_TERM_BITS) \
	  --patch $@.new --summary $(ET)/cones.json > $(ET)/cones.log 2>&1 || { cat $(ET)/cones.log; exit 1; }
	@mv $@.new $@
	@grep -E "changed|start function|cells and" $(ET)/cones.log

# The patch mapped onto the free spares' cell types, and the spares taken
$(ET)/patch.v: $(ET)/patch.txt
	@$(ECO_SPARES) module --patch $< --output $@ --ports $(ET)/patch_ports.json --liberty $(SLOW_LIBS) --sdc $(ET)/patch.sdc

$(ET)/spare_lib.stamp: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.def flow/eco/eco_spares.py,$(SLOW_LIBS))

$(ET)/spare_lib/done: $(ET)/spare_lib.stamp
	@rm -rf $(ET)/spare_lib && mkdir -p $(ET)/spare_lib
	@$(ECO_SPARES) liberty --liberty $(SLOW_LIBS) --def $(T)/final.def --lef $(ECO_LEFS) --add BUFx2_ASAP7_75t_R \
	  --output $(ET)/spare_lib > $(ET)/spare_lib.log || { cat $(ET)/spare_lib.log; exit 1; }
	@grep "free spare masters" $(ET)/spare_lib.log
	@touch $@

ECO_ASSIGN = $(ECO_SPARES) assign --ports $(ET)/patch_ports.json --patch $(ET)/patch.txt --def $(T)/final.def \
  --lef $(ECO_LEFS) --edit $(ET)/edit.txt --plan $(ET)/plan.json

$(ET)/edit.txt: $(ET)/patch.v $(ET)/spare_lib/done $(T)/final.odb
	@rm -f $@
	$(call map_patch_to_island,$(ET)/patch.v,$(ET)/patch.sdc,$(ET)/spare_lib,$(ET)/mapped.v,$(ECO_ASSIGN))
	@test -f $@

# Rewire and route on release 2.0's final database; the netlist must then give every point the
# patterns of the new synthesis
$(ET)/eco.stamp: $(ET)/edit.txt FORCE
	$(call stamp,$(ET)/edit.txt $(T)/final.def $(T)/final.spef $(ABSTRACTS) $(call TOP_STAGE_FILES,metal_eco.tcl checks.tcl),$(PLATFORM_DIR))

$(ET)/final.odb: export FLOW_START = $(T)
$(ET)/final.odb: export FLOW_ECO_EDIT = $(ET)/edit.txt
$(ET)/final.odb: $(ET)/eco.stamp
	$(call layout_stage,acq_top,metal_eco,$(ET),$(ET)/synth/acq_top.v,$(TOP_SDC))
	@$(ECO_CONES) --start $(ET)/final.v --target $(ET)/synth/acq_top.v --exclude '^spare_' --expect-equal \
	  > $(ET)/final_cones.log 2>&1; status=$$?; tail -1 $(ET)/final_cones.log; test $$status -eq 0 || { rm -f $@; exit 1; }
	@cp $(T)/scan_chains.txt $(T)/floorplan.def $(ET)/

.PHONY: eco-top-patch eco-top-layout
eco-top-patch: $(ET)/edit.txt
eco-top-layout: $(ET)/final.odb

# Stream out with release 2.0's partition, and compare the layers with release 2.0's top
$(ET)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ET)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_PICTURE_LEFS) --reference-dir $(ET)

$(ET)/gds.stamp: $(ET)/final.odb FORCE
	$(call stamp,$(ET)/final.def $(KIT_GDS) $(PARTITION_GDS) $(P)/acq_accum.lef,$(PLATFORM_DIR) $(EMPTY_CELLS))

$(ET)/final.gds: $(ET)/gds.stamp $(ET)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_top -rd in_def=$(ET)/final.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ET)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ET)/gds.log 2>&1 || { tail -20 $(ET)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(ET)/gds.log

$(ET)/eco_layers.txt: $(ET)/final.gds $(T)/final.gds flow/eco/gds_layers.py
	@$(PYTHON_EXE) flow/eco/gds_layers.py --base $(T)/final.gds --changed $(ET)/final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --output $@.new > $(ET)/eco_layers.log 2>&1 || { tail $(ET)/eco_layers.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Views for the chip, flat timing and the port budgets, as for release 2.0's top
$(ET)/views.stamp: $(ET)/final.odb FORCE
	$(call stamp,$(ET)/final.def $(ABSTRACTS) $(call TOP_STAGE_FILES,views.tcl views_scan.tcl views_bist.tcl),$(PLATFORM_DIR))

$(ET)/views/acq_top.lef $(ET)/views/acq_top.v $(ET)/views/acq_top_slow.lib &: $(ET)/views.stamp
	$(call layout_stage,acq_top,views,$(ET),$(ET)/final.v,$(TOP_SDC),,slow)

$(ET)/views/acq_top_typical.lib $(ET)/views/acq_top_fast.lib: $(ET)/views/acq_top_%.lib: $(ET)/views.stamp
	$(call layout_stage,acq_top,views,$(ET),$(ET)/final.v,$(TOP_SDC),,$*)

$(VIEW_TEST_MODES:%=$(ET)/views_%.stamp): $(ET)/views_%.stamp: $(ET)/views.stamp $(call mode_abstracts,%) FORCE
	$(call stamp,$(ET)/views.stamp $(call mode_abstracts,$*),$*)

ECO_TOP_SCAN_VIEWS := $(VIEW_CORNERS:%=$(ET)/views/acq_top_scan_%.lib)
$(ECO_TOP_SCAN_VIEWS): private ABSTRACTS = $(call mode_abstracts,scan)
$(ECO_TOP_SCAN_VIEWS): $(ET)/views/acq_top_scan_%.lib: $(ET)/views_scan.stamp
	$(call layout_stage,acq_top,views_scan,$(ET),$(ET)/final.v,$(TOP_SDC),,$*)

ECO_TOP_BIST_VIEWS := $(VIEW_CORNERS:%=$(ET)/views/acq_top_bist_%.lib)
$(ECO_TOP_BIST_VIEWS): private ABSTRACTS = $(call mode_abstracts,bist)
$(ECO_TOP_BIST_VIEWS): $(ET)/views/acq_top_bist_%.lib: $(ET)/views_bist.stamp
	$(call layout_stage,acq_top,views_bist,$(ET),$(ET)/final.v,$(TOP_SDC),,$*)

ECO_TOP_VIEWS := $(addprefix $(ET)/views/,acq_top.lef acq_top.v acq_top_slow.lib acq_top_typical.lib acq_top_fast.lib) \
  $(ECO_TOP_SCAN_VIEWS) $(ECO_TOP_BIST_VIEWS)

$(ET)/flat.stamp: $(ET)/final.odb FORCE
	$(call stamp,$(ET)/final.v $(ET)/final.spef $(P)/acq_accum.v $(wildcard $(P)/acq_accum_*.spef) $(ABSTRACTS) $(call TOP_STAGE_FILES,flat_timing.tcl),$(PLATFORM_DIR))

$(FLAT_RUNS:%=$(ET)/flat/%.summary.txt): $(ET)/flat/%.summary.txt: $(ET)/flat.stamp
	$(call layout_stage,acq_top,flat_timing,$(ET)/flat,$(ET)/final.v,$(TOP_SDC),,$*)

$(ET)/budgets_final.stamp: $(ET)/final.odb FORCE
	$(call stamp,$(ET)/final.def $(ET)/final.spef $(ABSTRACTS) $(call TOP_STAGE_FILES,budgets.tcl checks.tcl),$(PLATFORM_DIR))

$(ET)/budgets_final/budgets.txt: $(ET)/budgets_final.stamp
	$(call layout_stage,acq_top,budgets,$(ET)/budgets_final,$(ET)/final.odb,$(TOP_SDC))

$(ET)/final.png: $(ET)/final.odb
	$(call picture,$(ET)/final.def,$@,$(TOP_PICTURE_LEFS),flow/acq_top/picture.tcl)

.PHONY: eco-top-final eco-top-flat-timing
eco-top-flat-timing: $(FLAT_RUNS:%=$(ET)/flat/%.summary.txt)
eco-top-final: $(ET)/final.gds $(ET)/eco_layers.txt $(ECO_TOP_VIEWS) eco-top-flat-timing $(ET)/budgets_final/budgets.txt

# Copy the bump feed points of the ECO's top into its sign-off configuration
.PHONY: eco-top-power-sources
eco-top-power-sources: $(ET)/final.odb
	python3 flow/acq_top/power_sources.py $(ET)/power_sources.toml signoff/acq_top_eco.toml

# Release 2.0's layouts as rebuilt: both final DEFs and the partition's views must equal release
# 2.0's byte for byte (eco/release_2_0.sha256)
BASE_BUILD ?= $(BUILD)
.PHONY: check-release-2-0 test-check-release-2-0
check-release-2-0:
	@mkdir -p $(ECO_DIR)
	@grep -v '^#' eco/release_2_0.sha256 | sed 's|  build/|  $(BASE_BUILD)/|' > $(ECO_DIR)/release_2_0.sums
	@if sha256sum -c $(ECO_DIR)/release_2_0.sums > $(ECO_DIR)/release_2_0.log 2>&1; then \
	  echo "check-release-2-0: pass, $$(grep -c ': OK$$' $(ECO_DIR)/release_2_0.log) files of $(BASE_BUILD) equal release 2.0's"; \
	else \
	  grep -v ': OK$$' $(ECO_DIR)/release_2_0.log | sed 's/^/check-release-2-0: /'; \
	  echo "check-release-2-0: FAIL, the base differs from release 2.0"; exit 1; \
	fi

# Move one cell of a copy of the base top's DEF by one site, and see the check refuse it
RELEASE_TEST := $(ECO_DIR)/release_2_0_test
test-check-release-2-0:
	@rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)/acq_top $(RELEASE_TEST)/acq_accum
	@ln -s $(abspath $(A)/final.def) $(RELEASE_TEST)/acq_accum/final.def
	@ln -s $(abspath $(A)/views) $(RELEASE_TEST)/acq_accum/views
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(\+ PLACED \( )(\d+)( \d+ \) N ;)", lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3), text, count=1); \
	  open(sys.argv[2], "w").write(text); sys.exit(0 if count == 1 else "test-check-release-2-0: no placed cell to move")' \
	  $(T)/final.def $(RELEASE_TEST)/acq_top/final.def
	@if $(MAKE) --no-print-directory check-release-2-0 BASE_BUILD=$(RELEASE_TEST) ECO_DIR=$(RELEASE_TEST) > $(RELEASE_TEST).log 2>&1; then \
	  echo "test-check-release-2-0: the moved cell passed the check"; exit 1; fi
	@grep FAIL $(RELEASE_TEST).log
	@echo "test-check-release-2-0: pass, the check refused the moved cell"

# The ECO's sign-off configurations and design description, from release 2.0's and the layers
# that the ECO changed: make eco-signoff-configs writes them, and check-eco-signoff-configs fails
# when the committed ones differ
ECO_CONFIG_FLAGS = --layers $(ET)/eco_layers.txt --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef
.PHONY: eco-signoff-configs check-eco-signoff-configs
eco-signoff-configs: $(ET)/eco_layers.txt
	$(PYTHON) eco/signoff_configs.py $(ECO_CONFIG_FLAGS)

check-eco-signoff-configs: $(ET)/eco_layers.txt
	$(PYTHON) eco/signoff_configs.py $(ECO_CONFIG_FLAGS) --check

# Tests of the ECO's own checks: the cone check must refuse release 2.0's netlist against the new
# synthesis, and the configuration check a layer list that the ECO did not give
.PHONY: test-eco-checks
test-eco-checks: $(ET)/final.odb $(ET)/eco_layers.txt
	@if $(ECO_CONES) --start $(T)/final.v --target $(ET)/synth/acq_top.v --exclude '^spare_' --expect-equal \
	  > $(ET)/test_cones.log 2>&1; then echo "test-eco-checks: release 2.0's netlist passed the cone check"; exit 1; fi
	@echo "test-eco-checks: cone check refused release 2.0's netlist, $$(grep -m1 'changed ' $(ET)/test_cones.log)"
	@sed 's/^changed layers: .*/changed layers: M9/' $(ET)/eco_layers.txt > $(ET)/test_layers.txt
	@if $(PYTHON) eco/signoff_configs.py --layers $(ET)/test_layers.txt --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --check > $(ET)/test_configs.log 2>&1; then echo "test-eco-checks: a wrong layer list passed the check"; exit 1; fi
	@echo "test-eco-checks: configuration check refused a wrong layer list, $$(grep -m1 FAIL $(ET)/test_configs.log)"
	@echo "test-eco-checks: pass"
