# Release 2.0.1 layout: a metal-only ECO of the top on release 2.0's final layout
# Included at the end of the Makefile, since it uses the top's file list and recipes.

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
