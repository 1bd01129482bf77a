# Project checks

POPPY ?= poppy
GATESYN ?= gatesyn
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1
CHECK_ACCUM_DIR ?= build/acq_accum
CHECK_TOP_DIR ?= build/acq_top

# Sources
CHECK_RTL ?= rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MACROS := macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v
CHECK_ICG := tests/models/ICGx1_ASAP7_75t_L.v
CHECK_MODELS := $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/physical_cells.v $(CHECK_ICG) $(CHECK_MACROS)
CHECK_MODEL_LIBS ?= $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# Layout inputs, the final ones where they exist, else the routed or the placed ones
SCAN_ACCUM_NETLIST ?= $(firstword $(wildcard $(CHECK_ACCUM_DIR)/final.v $(CHECK_ACCUM_DIR)/route.v) $(CHECK_ACCUM_DIR)/place.v)
SCAN_ACCUM_CHAINS ?= $(CHECK_ACCUM_DIR)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/route.v) $(CHECK_TOP_DIR)/place.v)
SCAN_TOP_CHAINS ?= $(CHECK_TOP_DIR)/scan_chains.txt
FLOORPLAN_ACCUM_DEF ?= $(firstword $(wildcard $(CHECK_ACCUM_DIR)/final.def $(CHECK_ACCUM_DIR)/route.def) $(CHECK_ACCUM_DIR)/place.def)
FLOORPLAN_TOP_DEF ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.def $(CHECK_TOP_DIR)/route.def) $(CHECK_TOP_DIR)/place.def)
FLOORPLAN_ACCUM_LEF ?= $(firstword $(wildcard $(CHECK_ACCUM_DIR)/views/acq_accum.lef) $(CHECK_ACCUM_DIR)/acq_accum.lef)

# Simulation run: $(call check_sim,NAME,FILES,TOP,PLUSARGS)
# The simulator runs in four states. The log keeps the whole run, and its first errors and last
# lines are shown.
define check_sim
	@mkdir -p $(CHECKS_DIR)
	@echo "simulate: $(1)"
	@$(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed $(CHECKS_SEED) --top $(3) $(2) $(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -A1 "^\(ERROR\|FATAL\)" $(CHECKS_DIR)/$(1).log | head -n 20; tail -n 30 $(CHECKS_DIR)/$(1).log; \
	  echo "$(1): exit $$status, log $(CHECKS_DIR)/$(1).log"; test $$status -eq 0
endef

.PHONY: xcheck-accum xcheck-top bin-latency scan-shift-accum scan-shift-top \
  check-floorplan-accum check-floorplan-top test-check-floorplan checks-models

# Reset X check
xcheck-accum:
	$(call check_sim,xcheck-accum,$(CHECK_RTL) $(CHECK_MACROS) $(CHECK_ICG) tests/xcheck/acq_accum_xcheck.sv,acq_accum_xcheck,)

xcheck-top:
	$(call check_sim,xcheck-top,$(CHECK_RTL) $(CHECK_MACROS) $(CHECK_ICG) tests/xcheck/acq_top_xcheck.sv,acq_top_xcheck,)

# Bin latency
bin-latency:
	$(call check_sim,bin-latency,$(CHECK_RTL) $(CHECK_MACROS) $(CHECK_ICG) tests/latency/bin_latency_tb.sv,bin_latency_tb,)

# Cell models for netlist runs
# Clock gates get no model from Liberty, so tests/models holds one. Cells with supply pins alone
# (taps, fillers, decaps) get empty modules from the LEF.
checks-models: $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/physical_cells.v

$(CHECKS_DIR)/models/cells.v:
	@mkdir -p $(@D)
	@echo "models: $(words $(CHECK_MODEL_LIBS)) libraries into $@"
	@test -n "$(CHECK_MODEL_LIBS)" || { echo "models: no Liberty files under $(PLATFORM_DIR)"; exit 1; }
	@$(GATESYN) models $(addprefix --lib ,$(CHECK_MODEL_LIBS)) -o $@ > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; exit 1; }

$(CHECKS_DIR)/models/physical_cells.v: $(CHECK_CELL_LEFS)
	@mkdir -p $(@D)
	@awk '/^MACRO / { name = $$2 } /^ *CLASS (CORE (WELLTAP|SPACER)|ENDCAP)/ { print "module " name " ();\nendmodule\n" }' \
	  $(CHECK_CELL_LEFS) > $@

# Scan shift through every chain of a netlist
scan-shift-accum: checks-models
	@test -f "$(SCAN_ACCUM_NETLIST)" || { echo "scan-shift-accum: no netlist $(SCAN_ACCUM_NETLIST)"; exit 1; }
	$(call check_sim,scan-shift-accum,$(CHECK_MODELS) $(SCAN_ACCUM_NETLIST) rtl/acq_pkg.sv tests/scan/scan_shift_tb.sv,scan_shift_tb,\
	  -D SCAN_LEVEL_ACCUM +chains=$(SCAN_ACCUM_CHAINS))

scan-shift-top: checks-models
	@test -f "$(SCAN_TOP_NETLIST)" || { echo "scan-shift-top: no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@test -f "$(SCAN_ACCUM_NETLIST)" || { echo "scan-shift-top: no partition netlist $(SCAN_ACCUM_NETLIST)"; exit 1; }
	$(call check_sim,scan-shift-top,$(CHECK_MODELS) $(SCAN_ACCUM_NETLIST) $(SCAN_TOP_NETLIST) rtl/acq_pkg.sv tests/scan/scan_shift_tb.sv,scan_shift_tb,\
	  -D SCAN_LEVEL_TOP +chains=$(SCAN_TOP_CHAINS))

# Floorplan and scan targets of a placed or routed layout
check-floorplan-accum:
	python3 tests/check_floorplan.py --level acq_accum --def $(FLOORPLAN_ACCUM_DEF) \
	  --floorplan-def $(CHECK_ACCUM_DIR)/floorplan.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --chains $(SCAN_ACCUM_CHAINS) --settings flow/acq_accum/setup.tcl

check-floorplan-top:
	python3 tests/check_floorplan.py --level acq_top --def $(FLOORPLAN_TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(FLOORPLAN_ACCUM_LEF)) \
	  --chains $(SCAN_TOP_CHAINS) --block-chains acq_accum=$(SCAN_ACCUM_CHAINS) --settings flow/acq_top/setup.tcl

test-check-floorplan:
	python3 tests/test_check_floorplan.py
