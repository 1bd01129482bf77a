# Release 1.1 bench runs

# The runs take their sources from the copies that eco/eco.mk writes, and run in the copy,
# because the top bench reads its cases from tests/cases.
ECO_CHECKS_DIR ?= $(abspath $(BUILD)/eco/checks)
ECO_ACCUM_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/acq_accum.json)
ECO_TOP_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
ECO_ACCUM_BENCH := $(ECO_ACCUM_FILES) macros/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_L.v tb/acq_accum_tb.sv
ECO_TOP_BENCH := $(ECO_TOP_FILES) macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
  tests/models/ICGx1_ASAP7_75t_L.v tb/top_bench_pkg.sv tb/top_ring_driver.sv tb/top_sample_source.sv \
  tb/top_report_scoreboard.sv tb/acq_top_tb.sv
ECO_NEW_TESTS := threshold_zero saturated threshold_one threshold_restore
ECO_ACCUM_TESTS := banks boundary halfword reports dwell_one dwell_max ring bist reset ring_reset workload
ECO_TOP_TESTS := workload clk_reset ring_reset update ready queue bist_idle bist_traffic underrun drops

# Bench run: $(call eco_sim,NAME,SOURCES,BENCH,TOP,PLUSARGS,VERDICT)
# A bench ends with BENCH PASS or BENCH FAIL and may exit 0 on either, so the run reads that
# line. VERDICT pass needs BENCH PASS and exit 0; VERDICT fail needs BENCH FAIL; VERDICT
# assertion:NAME needs the assertion's name in the log and a failed run (exit 1 or BENCH FAIL).
define eco_sim
	@mkdir -p $(ECO_CHECKS_DIR)
	@test -d $(2) || { echo "$(1): no sources in $(2)"; exit 1; }
	@echo "simulate: $(1), expecting $(6)"
	@cd $(2) && $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed $(CHECKS_SEED) --top $(4) $(3) $(5) > $(ECO_CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -o "^BENCH \(PASS\|FAIL\)" $(ECO_CHECKS_DIR)/$(1).log | tail -n 1); \
	  grep -m 3 "ERROR" $(ECO_CHECKS_DIR)/$(1).log; \
	  echo "$(1): $${verdict:-no verdict}, exit $$status, log $(ECO_CHECKS_DIR)/$(1).log"; \
	  case "$(6)" in \
	    pass) test "$$verdict" = "BENCH PASS" && test $$status -eq 0 ;; \
	    fail) test "$$verdict" = "BENCH FAIL" ;; \
	    assertion:*) name=$$(echo "$(6)" | cut -d: -f2); grep -q "$$name" $(ECO_CHECKS_DIR)/$(1).log \
	      && { test $$status -ne 0 || test "$$verdict" = "BENCH FAIL"; } \
	      && echo "$(1): assertion $$name failed, as expected" ;; \
	    *) echo "$(1): unknown verdict $(6)"; false ;; \
	  esac
endef

# One run a target: $(call eco_run,NAME,SOURCE_TARGET,SOURCES,BENCH,TOP,PLUSARGS,VERDICT)
define eco_run
.PHONY: $(1)
$(1): $(2)
	$$(call eco_sim,$(1),$(3),$(4),$(5),$(6),$(7))
endef

ECO_ACCUM_NEW := $(ECO_NEW_TESTS:%=eco-accum-%)
ECO_TOP_NEW := $(ECO_NEW_TESTS:%=eco-top-%)
ECO_ACCUM_OLD := $(ECO_ACCUM_TESTS:%=eco-accum-%) eco-accum-bist-stuck
ECO_TOP_OLD := $(ECO_TOP_TESTS:%=eco-top-%) eco-top-bist-stuck-sw eco-top-bist-stuck-all
ECO_RELEASE := $(ECO_NEW_TESTS:%=eco-release-accum-%) $(ECO_NEW_TESTS:%=eco-release-top-%)

# the new tests and those of release 1.0, on release 1.1
$(foreach test,$(ECO_NEW_TESTS) $(ECO_ACCUM_TESTS),$(eval $(call eco_run,eco-accum-$(test),eco-sources,$(ECO_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=$(test),pass)))
$(foreach test,$(ECO_NEW_TESTS) $(ECO_TOP_TESTS),$(eval $(call eco_run,eco-top-$(test),eco-sources,$(ECO_SRC),$(ECO_TOP_BENCH),acq_top_tb,+test=$(test),pass)))
$(eval $(call eco_run,eco-accum-bist-stuck,eco-sources,$(ECO_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,\
  +test=bist +stuck_macro=g_bank[5] +stuck_bit=37 +stuck_value=1 +stuck_bank=5,pass))
$(eval $(call eco_run,eco-top-bist-stuck-sw,eco-sources,$(ECO_SRC),$(ECO_TOP_BENCH),acq_top_tb,\
  +test=bist_stuck +stuck_macro=u_accum_sw.g_bank[3] +stuck_bit=37 +stuck_value=1 +expect_fail=sw.3,pass))
$(eval $(call eco_run,eco-top-bist-stuck-all,eco-sources,$(ECO_SRC),$(ECO_TOP_BENCH),acq_top_tb,\
  +test=bist_stuck +stuck_macro=g_bank[5] +stuck_bit=62 +stuck_value=0 +expect_fail=all.5,pass))

# the new tests on release 1.0, where each must fail
$(foreach test,$(ECO_NEW_TESTS),$(eval $(call eco_run,eco-release-accum-$(test),eco-release-sources,$(ECO_RELEASE_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=$(test),fail)))
$(foreach test,$(ECO_NEW_TESTS),$(eval $(call eco_run,eco-release-top-$(test),eco-release-sources,$(ECO_RELEASE_SRC),$(ECO_TOP_BENCH),acq_top_tb,+test=$(test),fail)))

# the ungated drop count, which the partition's threshold_zero test must catch
$(eval $(call eco_run,eco-mutant-accum-threshold_zero,eco-mutant-sources,$(ECO_MUTANT_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=threshold_zero,fail))

# the same mutant at the top, which threshold_zero's segment with report_ready held low must catch
$(eval $(call eco_run,eco-mutant-top-threshold_zero,eco-mutant-sources,$(ECO_MUTANT_SRC),$(ECO_TOP_BENCH),acq_top_tb,+test=threshold_zero,fail))

# the threshold flag loading ahead of the working threshold, which its assertion must catch, and
# the partition's threshold_restore on its reports, where an accept comes in the middle of a readout
$(eval $(call eco_run,eco-mutant-accum-flag,eco-mutant-flag-sources,$(ECO_MUTANT_FLAG_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=threshold_zero,assertion:threshold_flag))
$(eval $(call eco_run,eco-mutant-accum-flag-restore,eco-mutant-flag-sources,$(ECO_MUTANT_FLAG_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=threshold_restore,fail))

# The threshold flag taking the pending threshold when an accept meets a load: the partition bench
# must catch it, and the top's threshold_restore run, whose first update meets the first bin_load
# in u_accum_ne, through the flag's assertion, since no report there can show it
$(eval $(call eco_run,eco-mutant-accum-meet,eco-mutant-meet-sources,$(ECO_MUTANT_MEET_SRC),$(ECO_ACCUM_BENCH),acq_accum_tb,+test=threshold_restore,fail))
$(eval $(call eco_run,eco-mutant-top-meet,eco-mutant-meet-sources,$(ECO_MUTANT_MEET_SRC),$(ECO_TOP_BENCH),acq_top_tb,+test=threshold_restore,assertion:threshold_flag))

.PHONY: eco-check eco-check-new eco-check-regression eco-check-release eco-check-mutant
eco-check-new: $(ECO_ACCUM_NEW) $(ECO_TOP_NEW)
eco-check-regression: $(ECO_ACCUM_OLD) $(ECO_TOP_OLD)
eco-check-release: $(ECO_RELEASE)
eco-check-mutant: eco-mutant-accum-threshold_zero eco-mutant-top-threshold_zero eco-mutant-accum-flag eco-mutant-accum-flag-restore eco-mutant-accum-meet eco-mutant-top-meet

eco-check: eco-check-new eco-check-regression eco-check-release eco-check-mutant
	@echo "eco-check: all runs as expected"
