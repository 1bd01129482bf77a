# Tool commands and recipes

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

EQCHECK_WALL ?= 1800
comma := ,
space := $(empty) $(empty)
TOOL_FILES := tools/tools.mk tools/synth.tcl tools/laypnr_hooks.tcl

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT,BLACKBOXES,KEEP_MODULES,BLOCK_LIBS)
define synthesize
	@echo "synth: $(1) in $(4)"
	@mkdir -p $(4)
	@SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_KEEP_MODULES="$(6)" SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(7)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; exit 1; }
	@grep -E "FLOW-040|^(L|R|SL|other) " $(4)/synth.log
endef

# Layout stage: $(call layout_stage,LEVEL,STAGE,RESULTS,NETLIST,SDC,SCAN_MAX_LENGTH,CORNER)
define layout_stage
	@echo "layout: $(1) $(2) $(7) in $(3)"
	@mkdir -p $(3)
	@FLOW_RESULTS=$(3) FLOW_NETLIST=$(4) FLOW_SDC=$(5) FLOW_THREADS=$(THREADS) \
	FLOW_HOOKS=$(CURDIR)/tools/laypnr_hooks.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_ABSTRACTS="$(ABSTRACTS)" FLOW_PARTITION_CHAINS=$(PARTITION_CHAINS) \
	FLOW_SCAN_MAX_LENGTH=$(6) FLOW_CORNER=$(7) \
	$(LAYPNR) -exit flow/$(1)/$(2).tcl > $(3)/$(2)$(7:%=_%).log 2>&1 || { tail -40 $(3)/$(2)$(7:%=_%).log; exit 1; }
	@grep "^flow:" $(3)/$(2)$(7:%=_%).log
endef

# Equivalence of a placed netlist with the RTL, scan held off:
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,OUT,CLOCKS)
# eqcheck refuses inputs in its own folder and paths through links, so it runs in the real folder
# with its inputs one folder below. The scan outputs leave the reference and a copy of the netlist.
define equivalence
	@echo "eqcheck: $(3) against the RTL of $(1)"
	@rm -rf $(5) && mkdir -p $(5)/inputs
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -f $(2) -o $(5)/inputs/reference.v > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@perl -0pe 's/^(module \S+\s*\()([^;]*?)\);/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . ");"/me; \
	  s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$1wire $$2scan_out;/m' $(3) > $(5)/inputs/netlist.v
	@cp -r $(4) $(5)/inputs/stages
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "report_json: report.json"; } > $(5)/job.yaml
	@cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "eqcheck: exit $$status"; test $$status -eq 0
endef

# Versions for tools/README.rst
.PHONY: versions
versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version 2>&1 | tail -1
	@$(EQCHECK) --version
	@$(POPPY) --version
