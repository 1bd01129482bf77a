# Bhilai-ACQ build

BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# Trial bounds on the scan chain length; left empty, the specification's 400 flops hold
ACCUM_SCAN_MAX_LENGTH ?=
TOP_SCAN_MAX_LENGTH ?=

# Kit views
# Synthesis and placement work at the slow corner (SS, 0.63 V, 100 C) in all three thresholds.
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
SYNTH_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Cells without layout that may stand empty in a GDS
EMPTY_CELLS := fakeregfile_.*
KLAYOUT ?= klayout

.DEFAULT_GOAL := accum-place
include tools/tools.mk
include tools/checks.mk
include tests/mutants/mutants.mk
include tb/unit/units.mk
include tools/bench.mk

# Sources of each level
# The design description in designs/ names the files when it is there; the macro models are
# left out, since synthesis takes the register files from their Liberty views.
design_files = $(filter-out macros/%,$(if $(wildcard designs/$(1).json),\
  $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),\
  $(2)))
ACCUM_FILES ?= $(call design_files,acq_accum,rtl/acq_pkg.sv rtl/synchronizer.sv rtl/clock_gate.sv \
  rtl/ram_64x64.sv rtl/bist_collar.sv rtl/ring_segment.sv rtl/accum_config.sv rtl/slide_unit.sv \
  rtl/bank_queue.sv rtl/accum_bank.sv rtl/hit_arbiter.sv rtl/report_queue.sv rtl/drop_counter.sv \
  rtl/acq_accum.sv)
TOP_FILES ?= $(call design_files,acq_top,rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv))))
# Modules kept whole in synthesis; none so far, since the flat partition met its clock by the
# estimate and after placement
ACCUM_KEEP_MODULES ?=
TOP_KEEP_MODULES ?=
ACCUM_SDC := constraints/acq_accum.sdc
TOP_SDC := constraints/acq_top.sdc
SDC_FILES := constraints/registers.tcl /opt/signoff/sdc.tcl
FLOW_COMMON := $(wildcard flow/common/*.tcl flow/common/*.py)

# Content stamps
# A stamp holds the hashes of a step's inputs and settings, and is rewritten only when they change,
# so a step is redone when the content of its inputs changes and never for a touch alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

define file_list
	@mkdir -p $(dir $@)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Picture of a layout: $(call picture,DEF,PNG,LEFS[,SCRIPT])
define picture
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(3)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(OPENROAD) -no_init -exit $(if $(4),$(4),flow/common/picture.tcl) > $(2:.png=.picture.log) 2>&1 || { tail $(2:.png=.picture.log); exit 1; }
	@echo "picture: $(2)"
endef

.PHONY: accum-synth accum-floorplan accum-place accum-equivalence accum-clock accum-route accum-eco \
  accum-gds accum-views accum-final top-synth top-floorplan top-place top-budgets top-clock \
  top-route top-eco top-gds top-views top-flat-timing top-budgets-final top-final FORCE
FORCE:

# Partition
A := $(BUILD)/acq_accum

$(A)/files.f: FORCE
	$(call file_list,$(ACCUM_FILES))

$(A)/synth.stamp: $(A)/files.f FORCE
	$(call stamp,$(ACCUM_FILES) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES) $(A)/files.f,$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(ACCUM_KEEP_MODULES))

$(A)/synth/acq_accum.v: $(A)/synth.stamp
	$(call synthesize,acq_accum,$(A)/files.f,$(ACCUM_SDC),$(A)/synth,,$(ACCUM_KEEP_MODULES))

$(A)/floorplan.stamp: $(A)/synth/acq_accum.v FORCE
	$(call stamp,$(A)/synth/acq_accum.v $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl floorplan.tcl pins.tcl power_grid.tcl) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/floorplan.odb: $(A)/floorplan.stamp
	$(call layout_stage,acq_accum,floorplan,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC))

$(A)/place.stamp: $(A)/floorplan.odb FORCE
	$(call stamp,$(A)/floorplan.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl place.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR) $(ACCUM_SCAN_MAX_LENGTH))

$(A)/place.odb: $(A)/place.stamp
	$(call layout_stage,acq_accum,place,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),$(ACCUM_SCAN_MAX_LENGTH))

$(A)/clock.stamp: $(A)/place.odb FORCE
	$(call stamp,$(A)/place.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl checks.tcl clock.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/clock.odb: $(A)/clock.stamp
	$(call layout_stage,acq_accum,clock,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC))

$(A)/route.stamp: $(A)/clock.odb FORCE
	$(call stamp,$(A)/clock.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl checks.tcl route.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/route.odb: $(A)/route.stamp
	$(call layout_stage,acq_accum,route,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC))

# ECO on the routed layout; it writes the final database, DEF and netlist
$(A)/eco.stamp: $(A)/route.odb FORCE
	$(call stamp,$(A)/route.def $(A)/route.spef $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl checks.tcl eco.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/final.odb: $(A)/eco.stamp
	$(call layout_stage,acq_accum,eco,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC))

# Stream out: the kit's cells are merged into the final DEF by KLayout, with the platform's
# layer map. The register files have no layout and stay empty cells.
$(A)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PICTURE_LEFS) --reference-dir $(A)

$(A)/gds.stamp: $(A)/final.odb FORCE
	$(call stamp,$(A)/final.def $(KIT_GDS),$(PLATFORM_DIR) $(EMPTY_CELLS))

$(A)/final.gds: $(A)/gds.stamp $(A)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_accum -rd in_def=$(A)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(A)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(A)/gds.log 2>&1 || { tail -20 $(A)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(A)/gds.log

# Views for the top from the final layout: the LEF, the netlist and a timing view of each mode at
# each corner, one session a mode and corner
VIEW_CORNERS := slow typical fast
VIEW_TEST_MODES := scan bist
$(A)/views.stamp: $(A)/final.odb FORCE
	$(call stamp,$(A)/final.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl views.tcl views_scan.tcl views_bist.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/views/acq_accum.lef $(A)/views/acq_accum.v $(A)/views/acq_accum_slow.lib &: $(A)/views.stamp
	$(call layout_stage,acq_accum,views,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,slow)

$(A)/views/acq_accum_typical.lib $(A)/views/acq_accum_fast.lib: $(A)/views/acq_accum_%.lib: $(A)/views.stamp
	$(call layout_stage,acq_accum,views,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

$(VIEW_CORNERS:%=$(A)/views/acq_accum_scan_%.lib): $(A)/views/acq_accum_scan_%.lib: $(A)/views.stamp
	$(call layout_stage,acq_accum,views_scan,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

$(VIEW_CORNERS:%=$(A)/views/acq_accum_bist_%.lib): $(A)/views/acq_accum_bist_%.lib: $(A)/views.stamp
	$(call layout_stage,acq_accum,views_bist,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

ACCUM_VIEWS := $(addprefix $(A)/views/,acq_accum.lef acq_accum.v acq_accum_slow.lib acq_accum_typical.lib acq_accum_fast.lib) \
  $(foreach mode,$(VIEW_TEST_MODES),$(VIEW_CORNERS:%=$(A)/views/acq_accum_$(mode)_%.lib))

# Placed abstract: the LEF and a timing view at each corner, each written in a session of its own,
# so that the top can start before the partition is routed
$(A)/abstract.stamp: $(A)/place.odb FORCE
	$(call stamp,$(A)/place.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl abstract.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(A)/acq_accum.lef $(A)/acq_accum_slow.lib &: $(A)/abstract.stamp
	$(call layout_stage,acq_accum,abstract,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,slow)

$(A)/acq_accum_typical.lib $(A)/acq_accum_fast.lib: $(A)/acq_accum_%.lib: $(A)/abstract.stamp
	$(call layout_stage,acq_accum,abstract,$(A),$(A)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

$(A)/%.png: $(A)/%.odb
	$(call picture,$(A)/$*.def,$@,$(PICTURE_LEFS))

$(A)/equivalence.stamp: $(A)/place.odb FORCE
	$(call stamp,$(A)/place.v $(A)/synth/acq_accum.v $(ACCUM_FILES) $(TOOL_FILES),equivalence)

$(A)/equivalence/pass: $(A)/equivalence.stamp
	$(call equivalence,acq_accum,$(A)/files.f,$(A)/place.v,$(A)/synth/stages,$(A)/equivalence,clk ring_clk)
	@touch $@

accum-synth: $(A)/synth/acq_accum.v
accum-floorplan: $(A)/floorplan.png
accum-place: $(A)/place.png $(A)/acq_accum.lef $(A)/acq_accum_typical.lib $(A)/acq_accum_fast.lib
accum-equivalence: $(A)/equivalence/pass
accum-clock: $(A)/clock.png
accum-route: $(A)/route.png
accum-eco: $(A)/final.odb
accum-gds: $(A)/final.gds
accum-views: $(ACCUM_VIEWS)
accum-final: $(A)/final.gds $(ACCUM_VIEWS)

# Top
# The top takes the routed partition's views and GDS once they exist, and the placed abstract
# before (as in CI, which does not route the partition). PARTITION_VIEWS=routed or placed chooses.
T := $(BUILD)/acq_top
PARTITION_VIEWS ?= $(if $(wildcard $(A)/views/acq_accum.lef),routed,placed)
P := $(if $(filter placed,$(PARTITION_VIEWS)),$(A),$(A)/views)
ABSTRACTS := $(P)/acq_accum.lef $(foreach corner,slow typical fast,$(P)/acq_accum_$(corner).lib)
PARTITION_CHAINS := $(A)/scan_chains.txt
PARTITION_GDS := $(A)/final.gds
TOP_PICTURE_LEFS := $(PICTURE_LEFS) $(P)/acq_accum.lef
TOP_STAGE_FILES = $(FLOW_COMMON) $(addprefix flow/acq_top/,setup.tcl $(1)) $(TOP_SDC) $(SDC_FILES) $(TOOL_FILES)

$(T)/files.f: FORCE
	$(call file_list,$(TOP_FILES))

$(T)/synth.stamp: $(T)/files.f $(P)/acq_accum.lef FORCE
	$(call stamp,$(TOP_FILES) $(TOP_SDC) $(SDC_FILES) $(TOOL_FILES) $(T)/files.f $(ABSTRACTS),$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(TOP_KEEP_MODULES))

$(T)/synth/acq_top.v: $(T)/synth.stamp
	$(call synthesize,acq_top,$(T)/files.f,$(TOP_SDC),$(T)/synth,acq_accum,$(TOP_KEEP_MODULES),$(P)/acq_accum_slow.lib)

$(T)/floorplan.stamp: $(T)/synth/acq_top.v $(P)/acq_accum.lef FORCE
	$(call stamp,$(T)/synth/acq_top.v $(ABSTRACTS) $(FLOW_COMMON) $(addprefix flow/acq_top/,setup.tcl floorplan.tcl pins.tcl power_grid.tcl) $(TOOL_FILES),$(PLATFORM_DIR))

$(T)/floorplan.odb: $(T)/floorplan.stamp
	$(call layout_stage,acq_top,floorplan,$(T),$(T)/synth/acq_top.v,$(TOP_SDC))

$(T)/place.stamp: $(T)/floorplan.odb FORCE
	$(call stamp,$(T)/floorplan.def $(ABSTRACTS) $(PARTITION_CHAINS) $(call TOP_STAGE_FILES,place.tcl),$(PLATFORM_DIR) $(TOP_SCAN_MAX_LENGTH))

$(T)/place.odb: $(T)/place.stamp
	$(call layout_stage,acq_top,place,$(T),$(T)/synth/acq_top.v,$(TOP_SDC),$(TOP_SCAN_MAX_LENGTH))

$(T)/clock.stamp: $(T)/place.odb FORCE
	$(call stamp,$(T)/place.def $(ABSTRACTS) $(call TOP_STAGE_FILES,clock.tcl checks.tcl),$(PLATFORM_DIR))

$(T)/clock.odb: $(T)/clock.stamp
	$(call layout_stage,acq_top,clock,$(T),$(T)/synth/acq_top.v,$(TOP_SDC))

$(T)/route.stamp: $(T)/clock.odb FORCE
	$(call stamp,$(T)/clock.def $(ABSTRACTS) $(call TOP_STAGE_FILES,route.tcl checks.tcl),$(PLATFORM_DIR))

$(T)/route.odb: $(T)/route.stamp
	$(call layout_stage,acq_top,route,$(T),$(T)/synth/acq_top.v,$(TOP_SDC))

# ECO on the routed layout; it writes the final database, DEF, netlist and SPEF
$(T)/eco.stamp: $(T)/route.odb FORCE
	$(call stamp,$(T)/route.def $(T)/route.spef $(ABSTRACTS) $(call TOP_STAGE_FILES,eco.tcl checks.tcl bumps.tcl),$(PLATFORM_DIR))

$(T)/final.odb: $(T)/eco.stamp
	$(call layout_stage,acq_top,eco,$(T),$(T)/synth/acq_top.v,$(TOP_SDC))

# Stream out: the kit's cells and the routed partition are merged into the final DEF. The
# register files have no layout and stay empty cells, at the top and inside the partition.
$(T)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_PICTURE_LEFS) --reference-dir $(T)

$(T)/gds.stamp: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.def $(KIT_GDS) $(PARTITION_GDS) $(P)/acq_accum.lef,$(PLATFORM_DIR) $(EMPTY_CELLS))

$(T)/final.gds: $(T)/gds.stamp $(T)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_top -rd in_def=$(T)/final.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(T)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(T)/gds.log 2>&1 || { tail -20 $(T)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(T)/gds.log

# Views for the chip from the final layout: the LEF, the netlist, the constraints of each mode, a
# SPEF at each corner and a timing view of each mode at each corner, one session a mode and corner
$(T)/views.stamp: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.def $(ABSTRACTS) $(call TOP_STAGE_FILES,views.tcl views_scan.tcl views_bist.tcl),$(PLATFORM_DIR))

$(T)/views/acq_top.lef $(T)/views/acq_top.v $(T)/views/acq_top_slow.lib &: $(T)/views.stamp
	$(call layout_stage,acq_top,views,$(T),$(T)/final.v,$(TOP_SDC),,slow)

$(T)/views/acq_top_typical.lib $(T)/views/acq_top_fast.lib: $(T)/views/acq_top_%.lib: $(T)/views.stamp
	$(call layout_stage,acq_top,views,$(T),$(T)/final.v,$(TOP_SDC),,$*)

# A test mode's views of the top take the partition's views of that mode. ABSTRACTS is set for
# their sessions alone (private), since the top's other stages and stamps must keep the
# functional views.
mode_abstracts = $(P)/acq_accum.lef $(foreach corner,$(VIEW_CORNERS),$(P)/acq_accum_$(1)_$(corner).lib)
$(VIEW_TEST_MODES:%=$(T)/views_%.stamp): $(T)/views_%.stamp: $(T)/views.stamp $(call mode_abstracts,%) FORCE
	$(call stamp,$(T)/views.stamp $(call mode_abstracts,$*),$*)

TOP_SCAN_VIEWS := $(VIEW_CORNERS:%=$(T)/views/acq_top_scan_%.lib)
$(TOP_SCAN_VIEWS): private ABSTRACTS = $(call mode_abstracts,scan)
$(TOP_SCAN_VIEWS): $(T)/views/acq_top_scan_%.lib: $(T)/views_scan.stamp
	$(call layout_stage,acq_top,views_scan,$(T),$(T)/final.v,$(TOP_SDC),,$*)

TOP_BIST_VIEWS := $(VIEW_CORNERS:%=$(T)/views/acq_top_bist_%.lib)
$(TOP_BIST_VIEWS): private ABSTRACTS = $(call mode_abstracts,bist)
$(TOP_BIST_VIEWS): $(T)/views/acq_top_bist_%.lib: $(T)/views_bist.stamp
	$(call layout_stage,acq_top,views_bist,$(T),$(T)/final.v,$(TOP_SDC),,$*)

TOP_VIEWS := $(addprefix $(T)/views/,acq_top.lef acq_top.v acq_top_slow.lib acq_top_typical.lib acq_top_fast.lib) \
  $(TOP_SCAN_VIEWS) $(TOP_BIST_VIEWS)

# Flat timing of both levels, one session a corner and mode, on the final netlists and extracted
# wires. The script finds the partition's netlist and SPEF beside its LEF.
FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,func scan bist,$(corner)_$(mode)))
flat_timing_check = $(PYTHON) -B tests/check_flat_timing.py --summaries $(1)/flat --netlist $(1)/final.v --runs $(FLAT_RUNS)
$(T)/flat.stamp: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.v $(T)/final.spef $(P)/acq_accum.v $(wildcard $(P)/acq_accum_*.spef) $(ABSTRACTS) $(call TOP_STAGE_FILES,flat_timing.tcl),$(PLATFORM_DIR))

$(FLAT_RUNS:%=$(T)/flat/%.summary.txt): $(T)/flat/%.summary.txt: $(T)/flat.stamp
	$(call layout_stage,acq_top,flat_timing,$(T)/flat,$(T)/final.v,$(TOP_SDC),,$*)

# Partition port budgets measured in every partition context, on the placed top to propose them and
# on the final top to judge them. The final top's step fails when a routed delay exceeds the share
# of the period that constraints/acq_accum.sdc gives its port.
budget_check = $(PYTHON) -B tests/check_budgets.py --budgets $(1)/budgets_final/budgets.tsv --sdc $(ACCUM_SDC) \
  --netlist $(1)/final.v
.SECONDARY: $(T)/budgets_place.stamp $(T)/budgets_final.stamp
$(T)/budgets_%.stamp: $(T)/%.odb FORCE
	$(call stamp,$(T)/$*.def $(wildcard $(T)/$*.spef) $(ABSTRACTS) $(call TOP_STAGE_FILES,budgets.tcl checks.tcl),$(PLATFORM_DIR))

$(T)/budgets_%/budgets.txt: $(T)/budgets_%.stamp
	$(call layout_stage,acq_top,budgets,$(T)/budgets_$*,$(T)/$*.odb,$(TOP_SDC))

$(T)/%.png: $(T)/%.odb
	$(call picture,$(T)/$*.def,$@,$(TOP_PICTURE_LEFS),flow/acq_top/picture.tcl)

top-synth: $(T)/synth/acq_top.v
top-floorplan: $(T)/floorplan.png
top-place: $(T)/place.png
top-budgets: $(T)/budgets_place/budgets.txt
top-budgets-final: $(T)/budgets_final/budgets.txt
	$(call budget_check,$(T))

top-clock: $(T)/clock.png
top-route: $(T)/route.png
top-eco: $(T)/final.odb
top-gds: $(T)/final.gds
top-views: $(TOP_VIEWS)
top-flat-timing: $(FLAT_RUNS:%=$(T)/flat/%.summary.txt)
	$(call flat_timing_check,$(T))

top-final: $(T)/final.gds $(TOP_VIEWS) top-flat-timing top-budgets-final

# Flat timing and routed port budgets of the top in CHECK_TOP_DIR, the final top unless set
.PHONY: check-flat-timing check-budgets test-check-flat-timing test-check-budgets
check-flat-timing:
	$(call flat_timing_check,$(CHECK_TOP_DIR))

check-budgets:
	$(call budget_check,$(CHECK_TOP_DIR))

# Copy the good cases of tests/cases/top_checks with one fault each, and see the check pass the good
# copy and refuse each bad one for its fault: $(call top_check_cases,TARGET,CHECK,PREFIX,CASES), each
# case NAME:ITEM:TEXT, where the failure ITEM must name TEXT
TOP_CHECKS_TEST := $(BUILD)/top_checks_test
define top_check_cases
	@$(PYTHON) -B tests/make_top_check_cases.py --good tests/cases/top_checks --output $(TOP_CHECKS_TEST)/$(1)
	@set -e; for case in $(4); do \
	  name=$$(echo $$case | cut -d: -f1); item=$$(echo $$case | cut -d: -f2); text=$$(echo $$case | cut -d: -f3); \
	  dir=$(TOP_CHECKS_TEST)/$(1)/$$name; \
	  if $(call $(2),$$dir) > $$dir.log; then status=0; else status=1; fi; \
	  if [ $$item = pass ]; then \
	    test $$status = 0 || { echo "$(1): $$name failed the check"; cat $$dir.log; exit 1; }; \
	    echo "$(1): $$name passed, $$(tail -1 $$dir.log)"; \
	  else \
	    test $$status = 1 || { echo "$(1): $$name passed the check"; exit 1; }; \
	    grep "^$(3): FAIL $$item:" $$dir.log | grep -qF "$$text" \
	      || { echo "$(1): $$name failed, but not on $$item at $$text"; cat $$dir.log; exit 1; }; \
	    echo "$(1): $$name refused, $$(grep "^$(3): FAIL $$item:" $$dir.log | grep -m1 -F "$$text")"; \
	  fi; \
	done
	@echo "$(1): pass"
endef

test-check-flat-timing:
	$(call top_check_cases,$@,flat_timing_check,flat timing,good:pass:pass scan_hold_fast:negative:fast_scan \
	  missing_run:missing:slow_bist unparsed_line:unparsed:slow_func no_figure:missing:fast_bist)

test-check-budgets:
	$(call top_check_cases,$@,budget_check,budgets,good:pass:pass report_over:over:report_data[2] \
	  missing_group:missing:u_accum_se unmatched_port:unmatched:debug_out unparsed_delay:unparsed:config_accept)

# Clock tree targets at the port registers of each level, from the final layouts (doc/plan.rst)
PORT_SKEW_PS := 30
ACCUM_INSERTION_PS := 400
TOP_INSERTION_PS := 700
.PHONY: check-clocks-accum check-clocks-top test-check-clock-tree handoff signoff

check-clocks-accum: $(A)/final.odb
	python3 tests/check_clock_tree.py --arrivals $(A)/final.port_clocks.txt --clocks clk ring_clk \
	  --max-skew $(PORT_SKEW_PS) --max-insertion $(ACCUM_INSERTION_PS)

check-clocks-top:
	python3 tests/check_clock_tree.py --arrivals $(CHECK_TOP_DIR)/final.port_clocks.txt --clocks clk ring_clk \
	  --max-skew $(PORT_SKEW_PS) --max-insertion $(TOP_INSERTION_PS)

test-check-clock-tree:
	python3 tests/test_check_clock_tree.py

# Spare cells of each level, from the final layouts where they exist (doc/plan.rst, Spare cells)
SPARES_ACCUM_DEF ?= $(firstword $(wildcard $(A)/final.def) $(A)/place.def)
SPARES_TOP_DEF ?= $(firstword $(wildcard $(T)/final.def) $(T)/place.def)
SPARE_LEFS := $(PICTURE_LEFS)
SPARES_TEST := $(BUILD)/spares_test
.PHONY: check-spares-accum check-spares-top test-check-spares

check-spares-accum:
	python3 tests/check_spares.py --level acq_accum --def $(SPARES_ACCUM_DEF) --lef $(SPARE_LEFS)

check-spares-top:
	python3 tests/check_spares.py --level acq_top --def $(SPARES_TOP_DEF) --lef $(SPARE_LEFS) $(SPARES_PARTITION_LEF)

# Spare cells of each level from its database and the DEF written with it, for dont_touch and used
# spares
SPARES_ACCUM_ODB ?= $(firstword $(wildcard $(A)/final.odb) $(A)/place.odb)
SPARES_TOP_ODB ?= $(firstword $(wildcard $(T)/final.odb) $(T)/place.odb)
SPARES_ACCUM_ODB_DEF ?= $(SPARES_ACCUM_ODB:.odb=.def)
SPARES_TOP_ODB_DEF ?= $(SPARES_TOP_ODB:.odb=.def)
SPARES_PARTITION_LEF ?= $(P)/acq_accum.lef
SPARES_DB := $(BUILD)/spares_db
SPARES_TOP_CHECK = python3 tests/check_spares.py --level acq_top --lef $(SPARE_LEFS) $(SPARES_PARTITION_LEF)
.PHONY: check-spares-db-accum check-spares-db-top test-check-spares-db

check-spares-db-accum:
	$(call spare_facts,$(SPARES_ACCUM_ODB),$(SPARES_DB)/acq_accum.facts)
	python3 tests/check_spares.py --level acq_accum --def $(SPARES_ACCUM_ODB_DEF) --lef $(SPARE_LEFS) \
	  --facts $(SPARES_DB)/acq_accum.facts

check-spares-db-top:
	$(call spare_facts,$(SPARES_TOP_ODB),$(SPARES_DB)/acq_top.facts)
	$(SPARES_TOP_CHECK) --def $(SPARES_TOP_ODB_DEF) --facts $(SPARES_DB)/acq_top.facts

# Map of each level's spare islands over its cells, with the plan's reach around each island
.PHONY: spare-maps
spare-maps: $(A)/final.odb $(T)/final.odb
	@$(PYTHON) flow/handoff/spare_map.py --def $(A)/final.def --lef $(SPARE_LEFS) --output $(A)/spares.svg
	@$(PYTHON) flow/handoff/spare_map.py --def $(T)/final.def --lef $(SPARE_LEFS) $(P)/acq_accum.lef --output $(T)/spares.svg
	@for level in $(A) $(T); do convert -density 48 $$level/spares.svg -resize 1000x $$level/spares.png && echo "picture: $$level/spares.png"; done

# Remove the easternmost island from a copy of the partition's layout, and float one spare input in
# another, and see the check refuse each copy
test-check-spares:
	@python3 tests/make_spare_cases.py --def $(SPARES_ACCUM_DEF) --cell spare_i03_g00 --pin A --output $(SPARES_TEST)
	@set -e; for case in island_removed:reach input_floating:inputs; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if python3 tests/check_spares.py --level acq_accum --def $(SPARES_TEST)/$$name.def --lef $(SPARE_LEFS) > $(SPARES_TEST)/$$name.log; then \
	    echo "test-check-spares: $$name passed the check"; exit 1; fi; \
	  grep -q "^spares: FAIL $$item:" $(SPARES_TEST)/$$name.log || { echo "test-check-spares: $$name failed, but not on $$item"; cat $(SPARES_TEST)/$$name.log; exit 1; }; \
	  echo "test-check-spares: $$name refused, $$(grep "^spares: FAIL $$item:" $(SPARES_TEST)/$$name.log)"; \
	done

# Copies of the top's database with one spare changed, and the check's verdict on each: a free
# gate without dont_touch fails, a NOR2 used with one input and the other tied low passes as used,
# a NAND2 used so fails, since its tied input holds the output high, and the original facts beside
# a changed DEF fail
SPARES_TEST_ODB ?= $(firstword $(wildcard $(T)/final.odb) $(T)/place.odb)
# spares in use in the copy that takes one more into use
SPARES_TEST_USED ?= 1
SPARES_TEST_LIFT ?= spare_i00_g05
SPARES_TEST_USE ?= spare_i00_g01
SPARES_TEST_HALF ?= spare_i00_g00
SPARES_TEST_ODB_DEF ?= $(SPARES_TEST_ODB:.odb=.def)
SPARES_DB_TEST ?= $(BUILD)/spares_db_test
# Cases as NAME:DEF:FACTS:ITEM, ITEM being the item that must fail, or pass
SPARES_DB_CASES = original:$(SPARES_TEST_ODB_DEF):original:pass used:$(SPARES_DB_TEST)/used.def:used:pass \
  lifted:$(SPARES_DB_TEST)/lifted.def:lifted:dont_touch half_used:$(SPARES_DB_TEST)/half_used.def:half_used:used \
  mismatch:$(SPARES_DB_TEST)/used.def:original:facts

test-check-spares-db:
	$(call spare_facts,$(SPARES_TEST_ODB),$(SPARES_DB_TEST)/original.facts)
	$(call spare_edit,$(SPARES_TEST_ODB),$(SPARES_DB_TEST)/lifted,lift,$(SPARES_TEST_LIFT),)
	$(call spare_facts,$(SPARES_DB_TEST)/lifted.odb,$(SPARES_DB_TEST)/lifted.facts)
	$(call spare_edit,$(SPARES_TEST_ODB),$(SPARES_DB_TEST)/used,use,$(SPARES_TEST_USE),A)
	$(call spare_facts,$(SPARES_DB_TEST)/used.odb,$(SPARES_DB_TEST)/used.facts)
	$(call spare_edit,$(SPARES_TEST_ODB),$(SPARES_DB_TEST)/half_used,use,$(SPARES_TEST_HALF),A)
	$(call spare_facts,$(SPARES_DB_TEST)/half_used.odb,$(SPARES_DB_TEST)/half_used.facts)
	@set -e; for case in $(SPARES_DB_CASES); do \
	  name=$$(echo $$case | cut -d: -f1); def=$$(echo $$case | cut -d: -f2); facts=$$(echo $$case | cut -d: -f3); item=$${case##*:}; \
	  if $(SPARES_TOP_CHECK) --def $$def --facts $(SPARES_DB_TEST)/$$facts.facts \
	    > $(SPARES_DB_TEST)/$$name.check.log; then status=0; else status=1; fi; \
	  if [ $$item = pass ]; then \
	    test $$status = 0 || { echo "test-check-spares-db: $$name failed the check"; grep "FAIL" $(SPARES_DB_TEST)/$$name.check.log; exit 1; }; \
	    echo "test-check-spares-db: $$name passed, $$(grep "^spares: pass used:" $(SPARES_DB_TEST)/$$name.check.log)"; \
	  else \
	    test $$status = 1 || { echo "test-check-spares-db: $$name passed the check"; exit 1; }; \
	    grep -q "^spares: FAIL $$item:" $(SPARES_DB_TEST)/$$name.check.log \
	      || { echo "test-check-spares-db: $$name failed, but not on $$item"; cat $(SPARES_DB_TEST)/$$name.check.log; exit 1; }; \
	    echo "test-check-spares-db: $$name refused, $$(grep "^spares: FAIL $$item:" $(SPARES_DB_TEST)/$$name.check.log)"; \
	  fi; \
	done
	@grep -q "^spares: pass used: $(SPARES_TEST_USED) used" $(SPARES_DB_TEST)/used.check.log \
	  || { echo "test-check-spares-db: the used copy does not count $(SPARES_TEST_USED) used spares"; exit 1; }
	@echo "test-check-spares-db: pass"

# Hand-off of both levels
# Each level gives its GDS, DEF, database, LEF, netlist, the constraints of each mode, and a
# Liberty view and SPEF at each corner. The database can be read only by the layout tool that
# wrote it, so the DEF goes with it.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := acq_accum acq_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist scan
HANDOFF_LIBERTY_MODES = func scan bist
# The sign-off runs whose power and IR figures the hand-off carries, each checked to have read the
# hand-off's DEF. make signoff-bist runs the two under memory BIST.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_SIGNOFF_RUNS = acq_accum acq_top acq_accum_bist acq_top_bist
handoff_views = $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(filter-out func,$(HANDOFF_LIBERTY_MODES)),$(HANDOFF_CORNERS:%=$(1)_$(mode)_%.lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
.PHONY: handoff-readback test-handoff-readback

# HANDOFF_ACCUM and HANDOFF_TOP name the folders of the two levels' layouts.
HANDOFF_ACCUM ?= $(A)
HANDOFF_TOP ?= $(T)
HANDOFF_BUILD ?= accum-final top-final
handoff_from = $$(if [ $(1) = acq_top ]; then echo $(HANDOFF_TOP); else echo $(HANDOFF_ACCUM); fi)
handoff: $(HANDOFF_BUILD)
	@rm -rf $(HANDOFF) $(HANDOFF).readback && mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  from=$(call handoff_from,$$level); echo "handoff: $$level from $$from"; \
	  for kind in gds def odb; do cp $$from/final.$$kind $(HANDOFF)/$$level/$$level.$$kind; done; \
	  for file in $(call handoff_views,$${level}); do cp $$from/views/$$file $(HANDOFF)/$$level/; done; \
	done
	@cp doc/handoff.rst $(HANDOFF)/README.rst
	@cp $(HANDOFF_TOP)/power_sources.toml $(HANDOFF)/acq_top/acq_top_feed_points.toml
	$(if $(HANDOFF_SIGNOFF_RUNS),@$(PYTHON) flow/handoff/signoff_reports.py --signoff $(HANDOFF_SIGNOFF) --handoff $(HANDOFF) \
	  --runs $(HANDOFF_SIGNOFF_RUNS))
	@for level in $(HANDOFF_LEVELS); do cp $(call handoff_from,$$level)/final.port_clocks.txt $(HANDOFF)/$$level/$${level}_port_clocks.txt; done
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF)
	@$(MAKE) --no-print-directory -j6 handoff-clock-means
	@$(MAKE) --no-print-directory check-integration-tables
	@$(MAKE) --no-print-directory check-spare-cells
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain)" ]; then echo "working tree dirty:"; git status --porcelain; else echo "working tree clean"; fi; \
	  echo "layouts: $(HANDOFF_ACCUM) and $(HANDOFF_TOP), run $(HANDOFF_RUN)"; \
	  echo "partition budgets: acq_accum/acq_accum_MODE.sdc (from constraints/acq_accum.sdc) and doc/plan.rst, Partition budgets"; \
	  echo; echo "bytes file"; \
	  cd $(HANDOFF) && find . -type f ! -name files.txt -printf '%s %P\n' | sort -k 2; } > $(HANDOFF)/files.txt
	@cat $(HANDOFF)/files.txt

# Integration tables
# The layout tables of doc/integration.rst, and its power and IR table, come from the hand-off
# through doc/integration_tables.rst, and the hand-off fails when the committed include differs from
# what its files give. make integration-tables writes the include again after a new layout.
HANDOFF_RUN ?= 14
INTEGRATION_TABLES ?= doc/integration_tables.rst
INTEGRATION_TABLES_FLAGS = --handoff $(HANDOFF) --run $(HANDOFF_RUN) $(if $(HANDOFF_SIGNOFF_RUNS),--signoff-runs $(HANDOFF_SIGNOFF_RUNS))
CLOCK_MEAN_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner)))
.PHONY: handoff-clock-means check-integration-tables integration-tables test-integration-tables $(CLOCK_MEAN_RUNS:%=clock-mean-%)

handoff-clock-means: $(CLOCK_MEAN_RUNS:%=clock-mean-%)
	@cat $(CLOCK_MEAN_RUNS:%=$(HANDOFF).clocks/%.txt) > $(HANDOFF)/clock_means.txt

$(CLOCK_MEAN_RUNS:%=clock-mean-%): clock-mean-%:
	@mkdir -p $(HANDOFF).clocks
	@level=$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	cd $(HANDOFF).clocks && HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads 1 -exit $(CURDIR)/flow/handoff/clock_means.tcl > $*.log 2>&1 || { tail $*.log; exit 1; }
	@grep '^clock_mean ' $(HANDOFF).clocks/$*.log > $(HANDOFF).clocks/$*.txt && test $$(wc -l < $(HANDOFF).clocks/$*.txt) -eq 2 \
	  || { echo "clock means: $* gave no two clocks"; exit 1; }
	@echo "clock means: $$(cut -d' ' -f2- $(HANDOFF).clocks/$*.txt | tr '\n' ' ')"

check-integration-tables:
	@$(PYTHON) flow/handoff/integration_tables.py $(INTEGRATION_TABLES_FLAGS) --output $(HANDOFF)/integration_tables.rst
	@if diff -u $(INTEGRATION_TABLES) $(HANDOFF)/integration_tables.rst > $(HANDOFF).tables.diff; then \
	  echo "integration tables: pass, $(INTEGRATION_TABLES) equals what the hand-off gives"; \
	else \
	  head -40 $(HANDOFF).tables.diff; \
	  echo "integration tables: FAIL, $(INTEGRATION_TABLES) differs from the hand-off (make integration-tables writes it)"; exit 1; \
	fi

integration-tables:
	@$(PYTHON) flow/handoff/integration_tables.py $(INTEGRATION_TABLES_FLAGS) --output $(INTEGRATION_TABLES)

# Move one pin of the top by one track in a copy of the hand-off, and see the check refuse it, after
# it refused the copy without one of its sign-off reports
TABLES_TEST := $(BUILD)/integration_tables_test
test-integration-tables:
	@test -f $(HANDOFF)/clock_means.txt || { echo "test-integration-tables: run make handoff first"; exit 1; }
	@rm -rf $(TABLES_TEST) && mkdir -p $(TABLES_TEST)/acq_top $(TABLES_TEST)/acq_accum
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF)/$$level/$$level.def $(HANDOFF)/$$level/$${level}_port_clocks.txt $(TABLES_TEST)/$$level/; done
	@cp $(HANDOFF)/acq_top/acq_top_feed_points.toml $(HANDOFF)/clock_means.txt $(TABLES_TEST)/
	@mv $(TABLES_TEST)/acq_top_feed_points.toml $(TABLES_TEST)/acq_top/
	$(if $(HANDOFF_SIGNOFF_RUNS),@cp -r $(HANDOFF)/signoff $(TABLES_TEST)/)
	@$(MAKE) --no-print-directory check-integration-tables HANDOFF=$(TABLES_TEST)
	@if [ -n "$(HANDOFF_SIGNOFF_RUNS)" ]; then \
	  report=$(TABLES_TEST)/signoff/$(lastword $(HANDOFF_SIGNOFF_RUNS)).json; mv $$report $$report.kept; \
	  if $(MAKE) --no-print-directory check-integration-tables HANDOFF=$(TABLES_TEST) > $(TABLES_TEST).report.log 2>&1; then \
	    echo "test-integration-tables: the copy without $$(basename $$report) passed the check"; exit 1; fi; \
	  echo "test-integration-tables: without $$(basename $$report), $$(grep -m1 FAIL $(TABLES_TEST).report.log)"; \
	  mv $$report.kept $$report; \
	fi
	@$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  text = re.sub(r"(- clk \+ NET clk .*?\+ PLACED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 144), text, count=1, flags=re.S); \
	  open(path, "w").write(text)' $(TABLES_TEST)/acq_top/acq_top.def
	@echo "test-integration-tables: clk moved to $$(grep -A3 '^    - clk + NET clk ' $(TABLES_TEST)/acq_top/acq_top.def | grep -o 'PLACED ( [0-9]* [0-9]* )')"
	@if $(MAKE) --no-print-directory check-integration-tables HANDOFF=$(TABLES_TEST) > $(TABLES_TEST).log 2>&1; then \
	  echo "test-integration-tables: the moved pin passed the check"; exit 1; fi
	@grep -E '^[-+]  +- |FAIL' $(TABLES_TEST).log
	@echo "test-integration-tables: pass, the check refused the moved pin"

# Spare cells
# doc/spare_cells.rst lists the spare cell islands of each level from its hand-off DEF, and the
# hand-off fails when it differs. A level in HANDOFF_NO_SPARES must hold no spare cells and every
# other level must hold some, so that a layout that lost its spares fails instead of giving an
# empty table. Since release 2.0 both levels hold spares.
HANDOFF_NO_SPARES ?=
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_FLAGS = --handoff $(HANDOFF) --run $(HANDOFF_RUN) --without-spares $(HANDOFF_NO_SPARES) \
  --lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: check-spare-cells spare-cells test-spare-cells

check-spare-cells:
	@$(PYTHON) flow/handoff/spare_cells.py $(SPARE_FLAGS) --output $(HANDOFF)/spare_cells.rst \
	  || { echo "spare cells: HANDOFF_NO_SPARES lists the levels without spare cells ($(HANDOFF_NO_SPARES))"; exit 1; }
	@if diff -u $(SPARE_TABLE) $(HANDOFF)/spare_cells.rst > $(HANDOFF).spares.diff; then \
	  echo "spare cells: pass, $(SPARE_TABLE) equals what the hand-off gives"; \
	else \
	  head -40 $(HANDOFF).spares.diff; \
	  echo "spare cells: FAIL, $(SPARE_TABLE) differs from the hand-off (make spare-cells writes it)"; exit 1; \
	fi

spare-cells:
	@$(PYTHON) flow/handoff/spare_cells.py $(SPARE_FLAGS) --output $(SPARE_TABLE)

# Add islands of spare cells to a copy of the partition's DEF, and see the table list them, and
# refuse a layout without spares, misnumbered islands and a misnamed spare cell
test-spare-cells:
	@test -f $(HANDOFF)/acq_accum/acq_accum.def || { echo "test-spare-cells: run make handoff first"; exit 1; }
	@$(PYTHON) tests/test_spare_cells.py --def $(HANDOFF)/acq_accum/acq_accum.def \
	  --lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --work $(BUILD)/spare_cells_test

# Power and IR drop under memory BIST, which the whole sign-offs leave out, partition first
.PHONY: signoff-bist
signoff-bist:
	signoff run signoff/acq_accum_bist.toml --only power,ir -j $(THREADS)
	signoff run signoff/acq_top_bist.toml --only power,ir -j $(THREADS)

# Read every LEF and Liberty view of a hand-off folder back, one layout session a mode
# A session maps the timing views of its corners onto one another, and warns where one lacks an arc
# of another, as the views of other modes lack the scan view's checks on scan_en.
HANDOFF_READ ?= $(HANDOFF)
READBACK_RUNS := $(HANDOFF_MODES:%=handoff-readback-%)
.PHONY: $(READBACK_RUNS)
handoff-readback: $(HANDOFF_LIBERTY_MODES:%=handoff-readback-%)

$(READBACK_RUNS): export HANDOFF_MODE = $(patsubst handoff-readback-%,%,$@)
$(READBACK_RUNS): handoff-readback-%:
	@test -d $(HANDOFF_READ) || { echo "handoff-readback: no folder $(HANDOFF_READ)"; exit 1; }
	$(call layout_stage,handoff,readback,$(HANDOFF_READ).readback/$*,$(HANDOFF_READ),)

# Damage a copy of the views in seven ways, and see the read-back refuse each copy after passing
# the sound one
HANDOFF_TEST := $(BUILD)/handoff_test
HANDOFF_DAMAGE := truncated_lef truncated_liberty missing_pin unmarked_supply truncated_scan_liberty \
  missing_bist_liberty func_as_scan
test-handoff-readback:
	@test -f $(HANDOFF)/acq_top/acq_top.lef || { echo "test-handoff-readback: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@set -e; for damage in sound $(HANDOFF_DAMAGE); do \
	  for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_TEST)/$$damage/$$level; \
	    cp $(HANDOFF)/$$level/*.lef $(HANDOFF)/$$level/*.lib $(HANDOFF_TEST)/$$damage/$$level/; \
	  done; \
	done
	@lef=$(HANDOFF_TEST)/truncated_lef/acq_accum/acq_accum.lef; head -c $$(($$(stat -c %s $$lef) / 2)) $(HANDOFF)/acq_accum/acq_accum.lef > $$lef
	@lib=$(HANDOFF_TEST)/truncated_liberty/acq_top/acq_top_typical.lib; head -c $$(($$(stat -c %s $$lib) / 2)) $(HANDOFF)/acq_top/acq_top_typical.lib > $$lib
	@sed -i '/^  PIN ring_out$$/,/^  END ring_out$$/d' $(HANDOFF_TEST)/missing_pin/acq_accum/acq_accum.lef
	@sed -i '/^  PIN VDD$$/,/^  END VDD$$/{/USE POWER/d}' $(HANDOFF_TEST)/unmarked_supply/acq_top/acq_top.lef
	@lib=$(HANDOFF_TEST)/truncated_scan_liberty/acq_accum/acq_accum_scan_fast.lib; head -c $$(($$(stat -c %s $$lib) / 2)) $(HANDOFF)/acq_accum/acq_accum_scan_fast.lib > $$lib
	@rm $(HANDOFF_TEST)/missing_bist_liberty/acq_top/acq_top_bist_typical.lib
	@sed 's/^library (acq_top_slow)/library (acq_top_scan_slow)/' $(HANDOFF)/acq_top/acq_top_slow.lib > $(HANDOFF_TEST)/func_as_scan/acq_top/acq_top_scan_slow.lib
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF_TEST)/sound
	@set -e; for damage in $(HANDOFF_DAMAGE); do \
	  if $(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF_TEST)/$$damage > $(HANDOFF_TEST)/$$damage.log 2>&1; then \
	    echo "test-handoff-readback: $$damage passed the read-back"; exit 1; \
	  fi; \
	  echo "test-handoff-readback: $$damage refused, $$(cat $(HANDOFF_TEST)/$$damage.readback/*/readback.log | grep -m1 'readback fault')"; \
	done

# Both levels from a clean checkout to GDS, the sign-off of each, partition first, and the
# project's own checks on the final layouts. The partition's sign-off runs beside the top's build,
# and the own checks beside the top's sign-off, which needs the partition's report. Only one
# sign-off runs at a time. The power and IR runs under memory BIST follow, and the hand-off last,
# since it carries the figures of all four. SIGNOFF_FLAGS passes options such as --release to the
# two sign-offs.
SIGNOFF_FLAGS ?=
# The four BIST netlist runs take about an hour each and run side by side, one thread each.
OWN_CHECKS := check-floorplan-accum check-floorplan-top check-clocks-accum check-clocks-top \
  check-spares-accum check-spares-top check-spares-db-accum check-spares-db-top test-check-spares \
  test-check-spares-db scan-shift-accum scan-shift-top xcheck-accum xcheck-top bin-latency bin-latency-bad-inputs \
  check-flat-timing check-budgets test-check-flat-timing test-check-budgets
.PHONY: signoff-accum signoff-top signoff-top-inputs own-checks
signoff: accum-final
	$(MAKE) -j2 --no-print-directory signoff-accum signoff-top-inputs
	$(MAKE) --no-print-directory checks-models
	$(MAKE) -j6 --no-print-directory signoff-top own-checks bist-netlist CHECKS_THREADS=1
	$(MAKE) --no-print-directory signoff-bist
	$(MAKE) --no-print-directory handoff

signoff-accum:
	signoff run signoff/acq_accum.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-inputs:
	$(MAKE) -j1 --no-print-directory top-final top-power-sources

signoff-top:
	signoff run signoff/acq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -j1 --no-print-directory $(OWN_CHECKS)

# Copy the bump feed points of the final top into its sign-off configuration
.PHONY: top-power-sources
top-power-sources: $(T)/final.odb
	python3 flow/acq_top/power_sources.py $(T)/power_sources.toml signoff/acq_top.toml
