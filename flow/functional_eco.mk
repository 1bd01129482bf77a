# Partition functional ECO
# Included at the end of the Makefile, since it takes the partition's file list and recipes.

# Start layout and results
# The start folder must hold a routed partition (final.odb, final.def, final.v, final.spef,
# scan_chains.txt, floorplan.def). Its files are read and never made here: with the default,
# make accum-final would rebuild build/acq_accum from the new RTL, so keep the start in a copy.
FUNCTIONAL_ECO_START ?= $(A)
FE := $(BUILD)/functional_eco/acq_accum
# A new register whose bit gates start nets, in place of copying the target's gates (eco_cones.py)
FUNCTIONAL_ECO_TERM ?=
FUNCTIONAL_ECO_START_FILES := $(addprefix $(FUNCTIONAL_ECO_START)/,final.odb final.def final.v final.spef scan_chains.txt floorplan.def)
ECO_CONES = $(PYTHON) flow/eco/eco_cones.py --liberty $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: functional-eco-start functional-eco-synth functional-eco-patch functional-eco-layout functional-eco \
  functional-eco-hit-paths

functional-eco-start:
	@for file in $(FUNCTIONAL_ECO_START_FILES); do \
	  test -f $$file || { echo "functional eco: no start file $$file"; exit 1; }; done
	@echo "functional eco: start $(FUNCTIONAL_ECO_START)"

# Synthesize the checkout's RTL
$(FE)/files.f: FORCE
	$(call file_list,$(ACCUM_FILES))

$(FE)/synth.stamp: $(FE)/files.f FORCE
	$(call stamp,$(ACCUM_FILES) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES) $(FE)/files.f,$(SLOW_LIBS) $(MACRO_LIBS) $(THREADS) $(ACCUM_KEEP_MODULES))

$(FE)/synth/acq_accum.v: $(FE)/synth.stamp
	$(call synthesize,acq_accum,$(FE)/files.f,$(ACCUM_SDC),$(FE)/synth,,$(ACCUM_KEEP_MODULES))

# Find the changed cones against the start's netlist
$(FE)/patch.stamp: $(FE)/synth/acq_accum.v functional-eco-start FORCE
	$(call stamp,$(FE)/synth/acq_accum.v $(FUNCTIONAL_ECO_START)/final.v flow/eco/eco_cones.py,$(SLOW_LIBS) $(MACRO_LIBS) $(FUNCTIONAL_ECO_TERM))

$(FE)/patch.txt: $(FE)/patch.stamp
	@echo "functional eco: cones of $(FE)/synth/acq_accum.v against $(FUNCTIONAL_ECO_START)/final.v"
	@$(ECO_CONES) --start $(FUNCTIONAL_ECO_START)/final.v --target $(FE)/synth/acq_accum.v \
	  $(if $(FUNCTIONAL_ECO_TERM),--term-register '$(FUNCTIONAL_ECO_TERM)') --patch $@.new \
	  --summary $(FE)/cones.json > $(FE)/cones.log 2>&1 || { cat $(FE)/cones.log; exit 1; }
	@mv $@.new $@
	@grep -E "changed|gate|cells and" $(FE)/cones.log

# Patch the routed partition
# The result's netlist must then give the patterns of the new synthesis at every point.
$(FE)/eco.stamp: $(FE)/patch.txt FORCE
	$(call stamp,$(FE)/patch.txt $(FUNCTIONAL_ECO_START)/final.def $(FUNCTIONAL_ECO_START)/final.spef $(FLOW_COMMON) \
	  $(addprefix flow/acq_accum/,setup.tcl checks.tcl functional_eco.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(FE)/final.odb: export FLOW_START = $(FUNCTIONAL_ECO_START)
$(FE)/final.odb: export FLOW_ECO_PATCH = $(FE)/patch.txt
$(FE)/final.odb: $(FE)/eco.stamp
	$(call layout_stage,acq_accum,functional_eco,$(FE),$(FE)/synth/acq_accum.v,$(ACCUM_SDC))
	@$(ECO_CONES) --start $(FE)/final.v --target $(FE)/synth/acq_accum.v --expect-equal \
	  > $(FE)/final_cones.log 2>&1; status=$$?; tail -1 $(FE)/final_cones.log; test $$status -eq 0 || { rm -f $@; exit 1; }
	@cp $(FUNCTIONAL_ECO_START)/scan_chains.txt $(FUNCTIONAL_ECO_START)/floorplan.def $(FE)/

# Stream out
$(FE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FE)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PICTURE_LEFS) --reference-dir $(FE)

$(FE)/gds.stamp: $(FE)/final.odb FORCE
	$(call stamp,$(FE)/final.def $(KIT_GDS),$(PLATFORM_DIR) $(EMPTY_CELLS))

$(FE)/final.gds: $(FE)/gds.stamp $(FE)/klayout.lyt
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=acq_accum -rd in_def=$(FE)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(FE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FE)/gds.log 2>&1 || { tail -20 $(FE)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR|All LEF|No orphan" $(FE)/gds.log

# Views for the top, one session a corner
$(FE)/views.stamp: $(FE)/final.odb FORCE
	$(call stamp,$(FE)/final.def $(FLOW_COMMON) $(addprefix flow/acq_accum/,setup.tcl views.tcl) $(ACCUM_SDC) $(SDC_FILES) $(TOOL_FILES),$(PLATFORM_DIR))

$(FE)/views/acq_accum.lef $(FE)/views/acq_accum.v $(FE)/views/acq_accum_slow.lib &: $(FE)/views.stamp
	$(call layout_stage,acq_accum,views,$(FE),$(FE)/synth/acq_accum.v,$(ACCUM_SDC),,slow)

$(FE)/views/acq_accum_typical.lib $(FE)/views/acq_accum_fast.lib: $(FE)/views/acq_accum_%.lib: $(FE)/views.stamp
	$(call layout_stage,acq_accum,views,$(FE),$(FE)/synth/acq_accum.v,$(ACCUM_SDC),,$*)

# Hit compare paths of the result on its extracted wires
$(FE)/hit_paths.txt: $(FE)/final.odb flow/acq_accum/hit_paths.tcl
	$(call layout_stage,acq_accum,hit_paths,$(FE),$(FE)/synth/acq_accum.v,$(ACCUM_SDC))

functional-eco-synth: $(FE)/synth/acq_accum.v
functional-eco-patch: $(FE)/patch.txt
functional-eco-layout: $(FE)/final.odb
functional-eco-hit-paths: $(FE)/hit_paths.txt
functional-eco: $(FE)/final.gds $(addprefix $(FE)/views/,acq_accum.lef acq_accum.v acq_accum_slow.lib acq_accum_typical.lib acq_accum_fast.lib)
