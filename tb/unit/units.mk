# Unit testbench runs

UNIT_DIR ?= $(abspath $(BUILD)/unit)

# Unit run in a source folder: $(call unit_run,NAME,SOURCES,SCRIPT,BENCH,RUN,VERDICT)
# SCRIPT is one of the run scripts in tb/unit, RUN the run's label there (default, or the plusargs
# with + and = turned into dots). A failure counts only as the run's own failure.
define unit_run
	@mkdir -p $(UNIT_DIR)
	@test -x $(2)/tb/unit/$(3) || { echo "$(1): FAIL, no $(3) in $(2)"; exit 1; }
	@echo "unit: $(1) in $(2), expecting $(6)"
	@start=$$(date +%s); \
	  BUILD_DIR=$(UNIT_DIR)/$(1) THREADS=$(CHECKS_THREADS) $(2)/tb/unit/$(3) $(4) $(5) \
	    > $(UNIT_DIR)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  run_log=$(UNIT_DIR)/$(1)/$(4).$(5).log; \
	  grep -m 5 "ERROR" $$run_log 2>/dev/null; \
	  echo "$(1): $$(tail -n 1 $(UNIT_DIR)/$(1).log), exit $$status, $$seconds s, log $$run_log"; \
	  case "$(6)" in \
	    pass) test $$status -eq 0 && grep -q "^pass: $(4) $(5)$$" $(UNIT_DIR)/$(1).log \
	      || { echo "$(1): FAIL, the run did not pass"; false; } ;; \
	    fail) grep -q "^FAIL: $(4) $(5) (log" $(UNIT_DIR)/$(1).log && grep -qE "^BENCH FAIL|Assertion failed" $$run_log \
	      && echo "$(1): failed as expected" || { echo "$(1): FAIL, the run did not fail with BENCH FAIL or an assertion"; false; } ;; \
	    *) echo "$(1): unknown verdict $(6)"; false ;; \
	  esac
endef

# One run a target: $(call unit_rule,NAME,PREREQUISITE,SOURCES,SCRIPT,BENCH,RUN,VERDICT)
define unit_rule
.PHONY: $(1)
$(1): $(2)
	$$(call unit_run,$(strip $(1)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)),$(strip $(7)))
endef

# Unit runs of the fault tests, on the RTL and on the mutant that undoes each mend
UNIT_RUNS := unit-spine-bist_refused
$(eval $(call unit_rule,unit-spine-bist_refused,,.,spine_run_units.sh,spine_tb,test.bist_refused,pass))
UNIT_MUTANT_RUNS := mutant-refuse-unit-spine-bist_refused mutant-restart-unit-spine-bist_refused
$(foreach mutant,refuse restart,$(eval $(call unit_rule,mutant-$(mutant)-unit-spine-bist_refused,mutant-sources-$(mutant),\
  $(MUTANT_SOURCES_$(mutant)),spine_run_units.sh,spine_tb,test.bist_refused,fail)))

# rst_n while a capture is in flight
UNIT_RUNS += unit-ring-snapshot_hold
$(eval $(call unit_rule,unit-ring-snapshot_hold,,.,ring_run_units.sh,ring_segment_tb,test.snapshot_hold,pass))
UNIT_MUTANT_RUNS += mutant-snapshot-unit-ring-snapshot_hold
$(eval $(call unit_rule,mutant-snapshot-unit-ring-snapshot_hold,mutant-sources-snapshot,\
  $(MUTANT_SOURCES_snapshot),ring_run_units.sh,ring_segment_tb,test.snapshot_hold,fail))

.PHONY: units-faults
units-faults: $(UNIT_RUNS)
	@echo "units-faults: pass, $(words $(UNIT_RUNS)) runs"
