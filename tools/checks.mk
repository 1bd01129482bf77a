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
check_sim_run = $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  --seed $(CHECKS_SEED) --top $(3) $(2) $(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
  grep -A1 "^\(ERROR\|FATAL\)" $(CHECKS_DIR)/$(1).log | head -n 20; tail -n 30 $(CHECKS_DIR)/$(1).log; \
  echo "$(1): exit $$status, log $(CHECKS_DIR)/$(1).log"

define check_sim
	@mkdir -p $(CHECKS_DIR)
	@echo "simulate: $(1)"
	@$(call check_sim_run,$(1),$(2),$(3),$(4)); test $$status -eq 0
endef

# Simulation run that must fail: $(call check_sim_fails,NAME,FILES,TOP,PLUSARGS,LINES)
# It passes only if the simulator exits non-zero and the log holds each of LINES, quoted fixed
# strings, so a run that stops early for any other reason fails.
define check_sim_fails
	@mkdir -p $(CHECKS_DIR)
	@echo "simulate, expecting a failure: $(1)"
	@$(call check_sim_run,$(1),$(2),$(3),$(4)); missing=0; \
	  for line in $(5); do \
	    grep -qF "$$line" $(CHECKS_DIR)/$(1).log || { echo "$(1): missing line: $$line"; missing=1; }; \
	  done; \
	  if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "$(1): failed as expected"; \
	  else echo "$(1): did not fail as expected"; exit 1; fi
endef

.PHONY: xcheck-accum xcheck-top bin-latency bin-latency-bad-inputs bin-latency-tight-limit \
  bin-latency-slow-bank scan-shift-accum scan-shift-top check-floorplan-accum check-floorplan-top \
  test-check-floorplan checks-models

# Reset X check
xcheck-accum:
	$(call check_sim,xcheck-accum,$(CHECK_RTL) $(CHECK_MACROS) $(CHECK_ICG) tests/xcheck/acq_accum_xcheck.sv,acq_accum_xcheck,)

xcheck-top:
	$(call check_sim,xcheck-top,$(CHECK_RTL) $(CHECK_MACROS) $(CHECK_ICG) tests/xcheck/acq_top_xcheck.sv,acq_top_xcheck,)

# Bin latency
BIN_LATENCY_FILES := $(CHECK_MACROS) $(CHECK_ICG) tests/latency/bin_latency_tb.sv

bin-latency:
	$(call check_sim,bin-latency,$(CHECK_RTL) $(BIN_LATENCY_FILES),bin_latency_tb,)

# Bin latency on bad inputs
# Both runs must fail. The tight run lowers both limits to 8 cycles, under the measured 9 and 10.
# The slow-bank run keeps the specification's limits and puts tests/latency/slow_accum_bank.sv in
# place of the bank, which delays every request by a cycle around a renamed copy of the bank RTL.
# The free bank then takes exactly its limit, which passes, and the second of a pair one over.
BIN_LATENCY_TIGHT_LINES := "a free-bank update took 9 cycles, over 8" \
  "the second of a colliding pair took 10 cycles, over 8" "BIN LATENCY FAIL: 2 failures"
BIN_LATENCY_SLOW_LINES := "10 to 10 cycles to the write (limit 10, plan 9)" \
  "the second of a colliding pair took 11 cycles, over 10" "BIN LATENCY FAIL: 1 failures"
SLOW_BANK_CORE := $(CHECKS_DIR)/slow_bank/accum_bank_core.sv

bin-latency-bad-inputs: bin-latency-tight-limit bin-latency-slow-bank

bin-latency-tight-limit:
	$(call check_sim_fails,bin-latency-tight-limit,$(CHECK_RTL) $(BIN_LATENCY_FILES),bin_latency_tb,\
	  +free_limit=8 +second_limit=8,$(BIN_LATENCY_TIGHT_LINES))

bin-latency-slow-bank: $(SLOW_BANK_CORE)
	$(call check_sim_fails,bin-latency-slow-bank,$(filter-out rtl/accum_bank.sv,$(CHECK_RTL)) $(SLOW_BANK_CORE) \
	  tests/latency/slow_accum_bank.sv $(BIN_LATENCY_FILES),bin_latency_tb,,$(BIN_LATENCY_SLOW_LINES))

$(SLOW_BANK_CORE): rtl/accum_bank.sv
	@mkdir -p $(@D)
	@sed 's/^module accum_bank /module accum_bank_core /' $< > $@
	@grep -q "^module accum_bank_core " $@ || { echo "slow bank: no module accum_bank in $<"; rm -f $@; exit 1; }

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

# Memory BIST on the final netlists
# Every run takes both final netlists. The slow and fast runs add the delays of the final layouts
# at SS and FF, and the zero runs have none. The pass run starts BIST in traffic and resumes the
# stream after it. The stuck run plants a stuck read bit in the macros of BIST_STUCK and expects
# exactly the fail bits of BIST_EXPECT_FAIL.
BIST_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
BIST_TOP_SPEF ?= $(CHECK_TOP_DIR)/final.spef
BIST_ACCUM_NETLIST ?= $(CHECK_ACCUM_DIR)/views/acq_accum.v
BIST_ACCUM_SPEF_DIR ?= $(CHECK_ACCUM_DIR)/views
BIST_CORNERS ?= slow fast
BIST_STUCK ?= se.6,spine.0
BIST_STUCK_BIT ?= 37
BIST_STUCK_VALUE ?= 0
BIST_EXPECT_FAIL ?= $(BIST_STUCK)
BIST_DIR ?= $(CHECKS_DIR)/bist
BIST_BENCH := rtl/acq_pkg.sv tb/top_bench_pkg.sv tb/top_ring_driver.sv tb/top_sample_source.sv \
  tb/top_report_scoreboard.sv tests/bist/macro_march_probe.sv tests/bist/bist_netlist_tb.sv
BIST_RUNS := $(foreach corner,$(BIST_CORNERS),pass-$(corner) stuck-$(corner))
# Timing check violations before this time (ps) come from the start in X and fail no run
BIST_SETTLE_PS ?= 10000

.PHONY: bist-netlist $(foreach corner,zero slow fast,bist-netlist-pass-$(corner) bist-netlist-stuck-$(corner))
.SECONDARY: $(BIST_DIR)/sdf_slow.stamp $(BIST_DIR)/sdf_fast.stamp

bist-netlist: $(BIST_RUNS:%=bist-netlist-%)
	@echo "bist-netlist: $(BIST_RUNS) passed"

# Delays of the final layouts at one corner, and the mean clock arrival at the port registers
$(BIST_DIR)/sdf_%.stamp: FORCE
	@for file in $(BIST_TOP_NETLIST) $(BIST_TOP_SPEF) $(BIST_ACCUM_NETLIST) $(BIST_ACCUM_SPEF_DIR)/acq_accum_$*.spef; do \
	  test -f $$file || { echo "bist-netlist: $$file is missing"; exit 1; }; done
	$(call stamp,$(BIST_TOP_NETLIST) $(BIST_TOP_SPEF) $(BIST_ACCUM_NETLIST) $(BIST_ACCUM_SPEF_DIR)/acq_accum_$*.spef \
	  flow/acq_top/sdf.tcl flow/common/util.tcl tests/bist/sdf_cond.py $(TOOL_FILES),$(PLATFORM_DIR))

$(BIST_DIR)/acq_top_%.sdf: $(BIST_DIR)/sdf_%.stamp
	@echo "sdf: $@"
	@FLOW_RESULTS=$(BIST_DIR) FLOW_CORNER=$* FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_NETLIST=$(BIST_TOP_NETLIST) FLOW_TOP_SPEF=$(BIST_TOP_SPEF) FLOW_PARTITION_NETLIST=$(BIST_ACCUM_NETLIST) \
	  FLOW_PARTITION_SPEF=$(BIST_ACCUM_SPEF_DIR)/acq_accum_$*.spef \
	  $(LAYPNR) -exit flow/acq_top/sdf.tcl > $(BIST_DIR)/sdf_$*.log 2>&1 || { tail -20 $(BIST_DIR)/sdf_$*.log; rm -f $@; exit 1; }
	@grep "^flow:" $(BIST_DIR)/sdf_$*.log
	@python3 tests/bist/sdf_cond.py $@ $@ || { rm -f $@; exit 1; }

# BIST run: $(call bist_sim,TEST,CORNER)
# The delays take the late values at SS and the early ones at FF. A run passes on the bench's PASS
# line and exit 0, and with delays only if every cell and wire of the SDF found its instance and
# no timing check failed after the X start, but at the first stage of a synchronizer, whose input
# is asynchronous by design.
define bist_sim
	@mkdir -p $(BIST_DIR)
	@for file in $(CHECK_MODELS) $(BIST_ACCUM_NETLIST) $(BIST_TOP_NETLIST) \
	  $(if $(filter zero,$(2)),,$(BIST_DIR)/acq_top_$(2).latency); do \
	  test -f $$file || { echo "bist-netlist-$(1)-$(2): $$file is missing"; exit 1; }; done
	@echo "simulate: bist-netlist-$(1)-$(2), log $(BIST_DIR)/$(1)_$(2).log"
	@rm -f $(BIST_DIR)/$(1)_$(2).status $(BIST_DIR)/$(1)_$(2).violations.tsv; start=$$(date +%s); \
	{ $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed $(CHECKS_SEED) --top bist_netlist_tb $(CHECK_MODELS) $(BIST_ACCUM_NETLIST) $(BIST_TOP_NETLIST) $(BIST_BENCH) \
	  $(if $(filter zero,$(2)),,-sdf $(if $(filter fast,$(2)),min,max):bist_netlist_tb.dut=$(BIST_DIR)/acq_top_$(2).sdf \
	    -tchk_report $(BIST_DIR)/$(1)_$(2).violations.tsv \
	    $$(awk '{ printf "+%s_latency_ns=%s ", $$1, $$2 }' $(BIST_DIR)/acq_top_$(2).latency)) \
	  $(if $(filter stuck,$(1)),+stuck=$(BIST_STUCK) +stuck_bit=$(BIST_STUCK_BIT) +stuck_value=$(BIST_STUCK_VALUE) \
	    +expect_fail=$(BIST_EXPECT_FAIL)) 2>&1; echo $$? > $(BIST_DIR)/$(1)_$(2).status; } \
	  | tee $(BIST_DIR)/$(1)_$(2).log | grep --line-buffered -v "^\[sdf\]"; \
	status=$$(cat $(BIST_DIR)/$(1)_$(2).status); seconds=$$(( $$(date +%s) - start )); verdict=PASS; \
	grep -q "^BIST NETLIST PASS" $(BIST_DIR)/$(1)_$(2).log || verdict=FAIL; \
	test "$$status" = 0 || verdict=FAIL; \
	if [ $(2) != zero ]; then \
	  annotation=$$(grep -o "^\[sdf\] .*parse errors [0-9]*" $(BIST_DIR)/$(1)_$(2).log | cut -d";" -f1-3,8); \
	  echo "sdf$${annotation#*)}"; \
	  echo "$$annotation" | grep -q "(0 not found, 0 CELLTYPE mismatch).*, 0 unresolved)" \
	    || { echo "bist-netlist-$(1)-$(2): the SDF did not annotate every cell and wire"; verdict=FAIL; }; \
	  grep -q "parse errors 0" $(BIST_DIR)/$(1)_$(2).log \
	    || { echo "bist-netlist-$(1)-$(2): the SDF did not parse"; verdict=FAIL; }; \
	  test -f $(BIST_DIR)/$(1)_$(2).violations.tsv \
	    || { echo "bist-netlist-$(1)-$(2): no timing check report"; verdict=FAIL; }; \
	  awk -F'\t' -v settle=$(BIST_SETTLE_PS) 'NR > 1 { total++; if ($$1 < settle) next; \
	      if ($$2 ~ /_sync\.meta/) { synchronizer++; next } late++; if (late <= 10) print "  " $$0 } \
	    END { printf "timing checks: %d violations, %d after %d ps, of which %d at synchronizer first stages\n", \
	      total, late + synchronizer, settle, synchronizer; exit late > 0 }' \
	    $(BIST_DIR)/$(1)_$(2).violations.tsv 2>/dev/null \
	    || { echo "bist-netlist-$(1)-$(2): timing checks failed after $(BIST_SETTLE_PS) ps"; verdict=FAIL; }; \
	fi; \
	echo "bist-netlist-$(1)-$(2): $$verdict in $$seconds s (exit $$status), log $(BIST_DIR)/$(1)_$(2).log"; \
	test $$verdict = PASS
endef

define bist_rule
bist-netlist-$(1)-$(2): checks-models $(if $(filter zero,$(2)),,$(BIST_DIR)/acq_top_$(2).sdf)
	$$(call bist_sim,$(1),$(2))
endef
$(foreach corner,zero slow fast,$(foreach test,pass stuck,$(eval $(call bist_rule,$(test),$(corner)))))

# Spare facts of a layout database: $(call spare_facts,ODB,FACTS)
# Only laypnr reads its own database, so a script of odb calls writes the spares' dont_touch,
# tie nets and loads to a text file for tests/check_spares.py.
SPARES_THREADS ?= 2

define spare_facts
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "spare facts: no database $(1)"; exit 1; }
	@SPARES_ODB=$(1) SPARES_FACTS=$(2) $(LAYPNR) -threads $(SPARES_THREADS) -exit tests/spare_facts.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; rm -f $(2); exit 1; }
	@grep "^spare facts:" $(2).log
endef

# Copy of a layout database with one spare changed, as COPY.odb and COPY.def:
# $(call spare_edit,ODB,COPY,EDIT,CELL,PIN), EDIT being lift or use (tests/spare_edit.tcl)
define spare_edit
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "spare edit: no database $(1)"; exit 1; }
	@SPARES_ODB=$(1) SPARES_COPY=$(2) SPARES_EDIT=$(3) SPARES_CELL=$(4) SPARES_PIN=$(5) \
	  $(LAYPNR) -threads $(SPARES_THREADS) -exit tests/spare_edit.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; rm -f $(2).odb $(2).def; exit 1; }
	@grep "^spare edit:" $(2).log
endef
