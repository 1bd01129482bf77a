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

.DEFAULT_GOAL := accum-place
include tools/tools.mk
include tools/checks.mk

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
FLOW_COMMON := $(wildcard flow/common/*.tcl)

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

# Picture of a layout: $(call picture,DEF,PNG,LEFS)
define picture
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(3)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(2:.png=.picture.log) 2>&1 || { tail $(2:.png=.picture.log); exit 1; }
	@echo "picture: $(2)"
endef

.PHONY: accum-synth accum-floorplan accum-place accum-equivalence accum-clock top-synth top-floorplan top-place FORCE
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
	$(call stamp,$(A)/synth/acq_accum.v $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl floorplan.tcl power_grid.tcl) $(TOOL_FILES),$(PLATFORM_DIR))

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

# Abstract: the LEF and a timing view at each corner, each written in a session of its own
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

# Top
T := $(BUILD)/acq_top
ABSTRACTS := $(A)/acq_accum.lef $(A)/acq_accum_slow.lib
PARTITION_CHAINS := $(A)/scan_chains.txt
TOP_PICTURE_LEFS := $(PICTURE_LEFS) $(A)/acq_accum.lef

$(T)/files.f: FORCE
	$(call file_list,$(TOP_FILES))

$(T)/synth.stamp: $(T)/files.f $(A)/acq_accum.lef FORCE
	$(call stamp,$(TOP_FILES) $(TOP_SDC) $(SDC_FILES) $(TOOL_FILES) $(T)/files.f $(ABSTRACTS),$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(TOP_KEEP_MODULES))

$(T)/synth/acq_top.v: $(T)/synth.stamp
	$(call synthesize,acq_top,$(T)/files.f,$(TOP_SDC),$(T)/synth,acq_accum,$(TOP_KEEP_MODULES),$(A)/acq_accum_slow.lib)

$(T)/floorplan.stamp: $(T)/synth/acq_top.v $(A)/acq_accum.lef FORCE
	$(call stamp,$(T)/synth/acq_top.v $(ABSTRACTS) $(FLOW_COMMON) $(addprefix flow/acq_top/,setup.tcl floorplan.tcl power_grid.tcl) $(TOOL_FILES),$(PLATFORM_DIR))

$(T)/floorplan.odb: $(T)/floorplan.stamp
	$(call layout_stage,acq_top,floorplan,$(T),$(T)/synth/acq_top.v,$(TOP_SDC))

$(T)/place.stamp: $(T)/floorplan.odb FORCE
	$(call stamp,$(T)/floorplan.def $(ABSTRACTS) $(PARTITION_CHAINS) $(FLOW_COMMON) $(addprefix flow/acq_top/,setup.tcl place.tcl) $(TOP_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR) $(TOP_SCAN_MAX_LENGTH))

$(T)/place.odb: $(T)/place.stamp
	$(call layout_stage,acq_top,place,$(T),$(T)/synth/acq_top.v,$(TOP_SDC),$(TOP_SCAN_MAX_LENGTH))

$(T)/%.png: $(T)/%.odb
	$(call picture,$(T)/$*.def,$@,$(TOP_PICTURE_LEFS))

top-synth: $(T)/synth/acq_top.v
top-floorplan: $(T)/floorplan.png
top-place: $(T)/place.png
