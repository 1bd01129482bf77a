# Bench runs with Poppy outside the sign-off

BENCH_DIR ?= $(BUILD)/bench

# Sources from the design descriptions
design_list = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(1))
BENCH_ACCUM_FILES := macros/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_L.v $(call design_list,designs/acq_accum.json)
BENCH_TOP_FILES := macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v tests/models/ICGx1_ASAP7_75t_L.v \
  $(call design_list,design.json)

# Bench run: $(call bench_sim,NAME,RTL_FOLDER,FILES,TOP,PLUSARGS,VERDICT)
# RTL_FOLDER takes the place of rtl/ in FILES. Every run starts in the checkout, since the top
# bench reads its cases from tests/cases. A bench can print BENCH FAIL and still exit 0, and a failed
# concurrent assertion makes Poppy exit 1 with [ProcAssertFail] while the bench may print BENCH
# PASS, so the verdict reads both:
#   pass             exit 0, the last verdict BENCH PASS and no BENCH FAIL
#   fail             BENCH FAIL
#   assertion:NAME   [ProcAssertFail] in the scope of NAME, and exit 1 or BENCH FAIL
define bench_sim
	@mkdir -p $(BENCH_DIR)
	@echo "simulate: $(1), expecting $(6)"
	@$(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed $(CHECKS_SEED) --top $(4) $(patsubst rtl/%,$(2)/rtl/%,$(3)) $(5) > $(BENCH_DIR)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -o "^BENCH \(PASS\|FAIL\)" $(BENCH_DIR)/$(1).log | tail -n 1); \
	  grep -A1 -m 3 "^ERROR" $(BENCH_DIR)/$(1).log; \
	  echo "$(1): $${verdict:-no verdict}, exit $$status, log $(BENCH_DIR)/$(1).log"; \
	  case "$(6)" in \
	    pass) test "$$verdict" = "BENCH PASS" && test $$status -eq 0 && ! grep -q "^BENCH FAIL" $(BENCH_DIR)/$(1).log \
	      || { echo "$(1): FAIL, the run did not pass"; false; } ;; \
	    fail) grep -q "^BENCH FAIL" $(BENCH_DIR)/$(1).log && echo "$(1): failed as expected" \
	      || { echo "$(1): FAIL, no BENCH FAIL"; false; } ;; \
	    assertion:*) name=$$(echo "$(6)" | cut -d: -f2); \
	      grep -A1 "ProcAssertFail" $(BENCH_DIR)/$(1).log | grep -q "Scope: .*\.$$name$$" \
	      && { test $$status -ne 0 || test "$$verdict" = "BENCH FAIL"; } && echo "$(1): assertion $$name failed, as expected" \
	      || { echo "$(1): FAIL, the assertion $$name did not fail the run"; false; } ;; \
	    *) echo "$(1): unknown verdict $(6)"; false ;; \
	  esac
endef

# One run a target: $(call bench_rule,NAME,PREREQUISITE,RTL_FOLDER,FILES,TOP,PLUSARGS,VERDICT)
define bench_rule
.PHONY: $(1)
$(1): $(2)
	$$(call bench_sim,$(1),$(3),$(4),$(5),$(6),$(7))
endef

# Runs that the sign-off bench leaves out
# The sign-off bench takes at most 12 runs a level, so these release 1.0 tests run here.
BENCH_REST_ACCUM := halfword dwell_one dwell_max ring_reset
BENCH_REST_ACCUM += threshold_swap
BENCH_REST_TOP := ring_reset bist_idle bist_traffic underrun threshold_one
BENCH_REST_TOP += underrun_load underrun_update
BENCH_REST_TOP += shift_switch
BENCH_REST := $(BENCH_REST_ACCUM:%=bench-accum-%) $(BENCH_REST_TOP:%=bench-top-%)

$(foreach test,$(BENCH_REST_ACCUM),$(eval $(call bench_rule,bench-accum-$(test),,.,$(BENCH_ACCUM_FILES),acq_accum_tb,+test=$(test),pass)))
$(foreach test,$(BENCH_REST_TOP),$(eval $(call bench_rule,bench-top-$(test),,.,$(BENCH_TOP_FILES),acq_top_tb,+test=$(test),pass)))

.PHONY: bench-rest
bench-rest: $(BENCH_REST)
	@echo "bench-rest: pass, $(words $(BENCH_REST)) runs"

# Threshold mutants (tests/mutants)
# Each run must fail on its mutant: drop on both threshold_zero benches, flag on the partition's
# assertion and its threshold_restore compare, meet on the partition's threshold_restore and on the
# top's assertion, since no top report shows it.
MUTANT_RUNS := mutant-drop-accum-threshold_zero mutant-drop-top-threshold_zero \
  mutant-flag-accum-threshold_zero mutant-flag-accum-threshold_restore \
  mutant-meet-accum-threshold_restore mutant-meet-top-threshold_restore

$(eval $(call bench_rule,mutant-drop-accum-threshold_zero,mutant-sources-drop,$(MUTANT_SOURCES_drop),$(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_zero,fail))
$(eval $(call bench_rule,mutant-drop-top-threshold_zero,mutant-sources-drop,$(MUTANT_SOURCES_drop),$(BENCH_TOP_FILES),acq_top_tb,+test=threshold_zero,fail))
$(eval $(call bench_rule,mutant-flag-accum-threshold_zero,mutant-sources-flag,$(MUTANT_SOURCES_flag),$(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_zero,assertion:threshold_flag))
$(eval $(call bench_rule,mutant-flag-accum-threshold_restore,mutant-sources-flag,$(MUTANT_SOURCES_flag),$(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_restore,fail))
$(eval $(call bench_rule,mutant-meet-accum-threshold_restore,mutant-sources-meet,$(MUTANT_SOURCES_meet),$(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_restore,fail))
$(eval $(call bench_rule,mutant-meet-top-threshold_restore,mutant-sources-meet,$(MUTANT_SOURCES_meet),$(BENCH_TOP_FILES),acq_top_tb,+test=threshold_restore,assertion:threshold_flag))

.PHONY: mutants-threshold
mutants-threshold: $(MUTANT_RUNS)
	@echo "mutants-threshold: pass, $(words $(MUTANT_RUNS)) runs failed as expected"

# Fault mutants (tests/mutants)
# Each undoes the mend of one fault, and the runs written for that fault must fail on it.
FAULT_MUTANT_RUNS := mutant-refuse-top-bist_refused mutant-restart-top-bist_refused

$(foreach mutant,refuse restart,$(eval $(call bench_rule,mutant-$(mutant)-top-bist_refused,mutant-sources-$(mutant),\
  $(MUTANT_SOURCES_$(mutant)),$(BENCH_TOP_FILES),acq_top_tb,+test=bist_refused,fail)))
FAULT_MUTANT_RUNS += mutant-shift-top-shift_switch
$(eval $(call bench_rule,mutant-shift-top-shift_switch,mutant-sources-shift,$(MUTANT_SOURCES_shift),$(BENCH_TOP_FILES),acq_top_tb,+test=shift_switch,fail))

# A block with its validity low takes the restart's load, so the reports mix blocks from both sides
# of the gap and the load_passed assertion fires.
FAULT_MUTANT_RUNS += mutant-underrun-top-underrun_load mutant-underrun-top-underrun_update
$(eval $(call bench_rule,mutant-underrun-top-underrun_load,mutant-sources-underrun,$(MUTANT_SOURCES_underrun),$(BENCH_TOP_FILES),acq_top_tb,+test=underrun_load,fail))
$(eval $(call bench_rule,mutant-underrun-top-underrun_update,mutant-sources-underrun,$(MUTANT_SOURCES_underrun),$(BENCH_TOP_FILES),acq_top_tb,+test=underrun_update,assertion:load_passed))

# The banks' threshold loaded with the working one: the partition's threshold_swap loses and gains
# the readout just ahead of bin_load. One run reads the bench's compare, the other the bank assertion.
FAULT_MUTANT_RUNS += mutant-settle-accum-threshold_swap mutant-settle-accum-threshold_swap-steady
$(eval $(call bench_rule,mutant-settle-accum-threshold_swap,mutant-sources-settle,$(MUTANT_SOURCES_settle),\
  $(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_swap,fail))
$(eval $(call bench_rule,mutant-settle-accum-threshold_swap-steady,mutant-sources-settle,$(MUTANT_SOURCES_settle),\
  $(BENCH_ACCUM_FILES),acq_accum_tb,+test=threshold_swap,assertion:threshold_steady))

# A flag that leaves out bit 6 of the pending threshold keeps nw, at threshold 64, quiet in the
# saturating segment of drops, so its drop count stays short. A flag that takes 0 when config_accept
# meets bin_load fails only the assertion in threshold_restore, because the spine's next bin_load
# mends it before any readout may report.
FAULT_MUTANT_RUNS += mutant-flagbit-top-drops mutant-meetflag-top-threshold_restore
$(eval $(call bench_rule,mutant-flagbit-top-drops,mutant-sources-flagbit,$(MUTANT_SOURCES_flagbit),$(BENCH_TOP_FILES),acq_top_tb,+test=drops,fail))
$(eval $(call bench_rule,mutant-meetflag-top-threshold_restore,mutant-sources-meetflag,$(MUTANT_SOURCES_meetflag),\
  $(BENCH_TOP_FILES),acq_top_tb,+test=threshold_restore,assertion:threshold_flag))

.PHONY: mutants-faults
mutants-faults: $(FAULT_MUTANT_RUNS) $(UNIT_MUTANT_RUNS)
	@echo "mutants-faults: pass, $(words $(FAULT_MUTANT_RUNS) $(UNIT_MUTANT_RUNS)) runs failed as expected"
