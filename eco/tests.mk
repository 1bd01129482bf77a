# Release 2.0.1 tests
# Included after eco/eco.mk, whose source copy and patch rules these targets use.

include tools/eco_bench.mk

ECO_UNIT_DIR ?= $(abspath $(BUILD)/eco/unit)
ECO_MUTANTS := refuse restart
ECO_MUTANT_SRC_refuse := $(ECO_DIR)/mutant_refuse_src
ECO_MUTANT_SRC_restart := $(ECO_DIR)/mutant_restart_src

# Source copies with a mutant on top of eco/rtl.patch
# mutant_refuse takes the new refusal term out again, which gives release 2.0's RTL exactly.
# mutant_restart ungates the spine's bist_start strobe and lets the controller start again while
# active, so that the second BIST update begins the run anew.
.PHONY: $(ECO_MUTANTS:%=eco-mutant-sources-%)
$(ECO_MUTANTS:%=eco-mutant-sources-%): eco-mutant-sources-%:
	$(call eco_copy,$(ECO_MUTANT_SRC_$*).new)
	$(call eco_apply,$(ECO_MUTANT_SRC_$*).new,eco/rtl.patch eco/mutant_$*.patch $(ECO_BENCH_PATCHES))
	$(call eco_cases,$(ECO_MUTANT_SRC_$*).new)
	$(call eco_sync,$(ECO_MUTANT_SRC_$*))

# Spine unit run in a source copy: $(call eco_spine_run,NAME,SOURCES,BENCH,RUN,VERDICT)
# RUN is the run's label in tb/unit/spine_run_units.sh (default, or the plusargs with + and =
# turned into dots). A failure counts only as the run's own failure, not as a failed build.
define eco_spine_run
	@mkdir -p $(ECO_UNIT_DIR)
	@test -x $(2)/tb/unit/spine_run_units.sh || { echo "$(1): FAIL, no source copy in $(2)"; exit 1; }
	@echo "unit: $(1) in $(2), expecting $(5)"
	@start=$$(date +%s); \
	  BUILD_DIR=$(ECO_UNIT_DIR)/$(1) THREADS=$(CHECKS_THREADS) $(2)/tb/unit/spine_run_units.sh $(3) $(4) \
	    > $(ECO_UNIT_DIR)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  run_log=$(ECO_UNIT_DIR)/$(1)/$(3).$(4).log; \
	  grep -m 5 "ERROR" $$run_log 2>/dev/null; \
	  echo "$(1): $$(tail -n 1 $(ECO_UNIT_DIR)/$(1).log), exit $$status, $$seconds s, log $$run_log"; \
	  case "$(5)" in \
	    pass) test $$status -eq 0 && grep -q "^pass: $(3) $(4)$$" $(ECO_UNIT_DIR)/$(1).log \
	      || { echo "$(1): FAIL, the run did not pass"; false; } ;; \
	    fail) grep -q "^FAIL: $(3) $(4) (log" $(ECO_UNIT_DIR)/$(1).log && grep -q "^BENCH FAIL" $$run_log \
	      && echo "$(1): failed as expected" || { echo "$(1): FAIL, the run did not fail with BENCH FAIL"; false; } ;; \
	    *) echo "$(1): unknown verdict $(5)"; false ;; \
	  esac
endef

define eco_spine_rule
.PHONY: $(1)
$(1): $(2)
	$$(call eco_spine_run,$(strip $(1)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)))
endef

# New runs on release 2.0.1
ECO_NEW_RUNS := eco-spine-bist_refused eco-top-bist_refused
$(eval $(call eco_spine_rule,eco-spine-bist_refused,eco-sources,$(ECO_SRC),spine_tb,test.bist_refused,pass))
$(eval $(call eco_top_rule,eco-top-bist_refused,eco-sources,$(ECO_SRC),+test=bist_refused,pass))

# New runs on each mutant, where each must fail
ECO_MUTANT_RUNS := $(foreach mutant,$(ECO_MUTANTS),eco-mutant-$(mutant)-spine-bist_refused eco-mutant-$(mutant)-top-bist_refused)
$(foreach mutant,$(ECO_MUTANTS),$(eval $(call eco_spine_rule,eco-mutant-$(mutant)-spine-bist_refused,\
  eco-mutant-sources-$(mutant),$(ECO_MUTANT_SRC_$(mutant)),spine_tb,test.bist_refused,fail)))
$(foreach mutant,$(ECO_MUTANTS),$(eval $(call eco_top_rule,eco-mutant-$(mutant)-top-bist_refused,\
  eco-mutant-sources-$(mutant),$(ECO_MUTANT_SRC_$(mutant)),+test=bist_refused,fail)))

# Release 2.0's other runs on release 2.0.1: the top's sign-off runs and those of make bench-rest,
# and the other spine unit runs
ECO_TOP_PLAIN := workload clk_reset update ready queue drops threshold_zero saturated threshold_one \
  threshold_restore $(BENCH_REST_TOP)
ECO_TOP_STUCK_sw := +test=bist_stuck +stuck_macro=u_accum_sw.g_bank[3] +stuck_bit=37 +stuck_value=1 +expect_fail=sw.3
ECO_TOP_STUCK_all := +test=bist_stuck +stuck_macro=g_bank[5] +stuck_bit=62 +stuck_value=0 +expect_fail=all.5
ECO_SPINE_OTHER := overlap_buffer_tb:default spine_tb:default spine_top_tb:default \
  spine_top_tb:stuck_macro.u_overlap_buffer_.stuck_bit.17_.stuck_value.1
ECO_REGRESSION_RUNS := $(ECO_TOP_PLAIN:%=eco-old-top-%) eco-old-top-bist_stuck-sw eco-old-top-bist_stuck-all \
  $(foreach run,$(ECO_SPINE_OTHER),eco-old-unit-$(subst :,-,$(run)))

$(foreach test,$(ECO_TOP_PLAIN),$(eval $(call eco_top_rule,eco-old-top-$(test),eco-sources,$(ECO_SRC),+test=$(test),pass)))
$(foreach unit,sw all,$(eval $(call eco_top_rule,eco-old-top-bist_stuck-$(unit),eco-sources,$(ECO_SRC),$(ECO_TOP_STUCK_$(unit)),pass)))
$(foreach run,$(ECO_SPINE_OTHER),$(eval $(call eco_spine_rule,eco-old-unit-$(subst :,-,$(run)),eco-sources,$(ECO_SRC),\
  $(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),pass)))

# See that the regression holds every top run of design.json and make bench-rest
.PHONY: eco-regression-list
eco-regression-list:
	@$(PYTHON) -c 'import json, sys; \
	  listed = {run.strip() for run in sys.argv[1].split("|") if run.strip()}; \
	  wanted = set(json.load(open("design.json"))["bench"]["plusargs"]) | {"+test=" + test for test in sys.argv[2].split()}; \
	  missing = sorted(wanted - listed); \
	  print("eco-regression-list: %d top runs, %d missing%s" % (len(wanted), len(missing), "".join("\n  missing " + run for run in missing))); \
	  sys.exit(1 if missing else 0)' \
	  "$(foreach test,$(ECO_TOP_PLAIN),+test=$(test)|)$(ECO_TOP_STUCK_sw)|$(ECO_TOP_STUCK_all)" "$(BENCH_REST_TOP)"

# Self-test of the patched model
.PHONY: eco-model
eco-model: eco-sources
	@cd $(ECO_SRC) && $(PYTHON) model/test_acq_model.py

.PHONY: eco-tests-new eco-tests-mutants eco-tests-regression eco-tests
eco-tests-new: $(ECO_NEW_RUNS)
	@echo "eco-tests-new: pass, $(words $(ECO_NEW_RUNS)) runs passed on release 2.0.1"

# The refuse mutant's RTL must equal release 2.0's, so that its runs also stand for release 2.0.
eco-tests-mutants: $(ECO_MUTANT_RUNS)
	@diff -r -q rtl $(ECO_MUTANT_SRC_refuse)/rtl \
	  || { echo "eco-tests-mutants: FAIL, the refuse mutant's RTL differs from rtl/"; exit 1; }
	@echo "eco-tests-mutants: the refuse mutant's RTL equals release 2.0's rtl/"
	@echo "eco-tests-mutants: pass, $(words $(ECO_MUTANT_RUNS)) runs failed as expected"

eco-tests-regression: eco-regression-list $(ECO_REGRESSION_RUNS)
	@echo "eco-tests-regression: pass, $(words $(ECO_REGRESSION_RUNS)) runs passed on release 2.0.1"

eco-tests: eco-model eco-tests-new eco-tests-mutants eco-tests-regression
	@echo "eco-tests: all runs as expected"
