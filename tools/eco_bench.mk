# Top bench runs with Poppy on release 2.0.1 source copies

ECO_BENCH_DIR ?= $(abspath $(BUILD)/eco/bench)

# Top bench run in a source copy: $(call eco_top_sim,NAME,SOURCES,PLUSARGS,VERDICT)
# The run starts in the copy, because the top bench reads its cases from tests/cases there, and
# takes the copy's RTL, bench and macro models. Verdicts as in bench_sim (tools/bench.mk):
#   pass   exit 0, the last verdict BENCH PASS and no BENCH FAIL
#   fail   BENCH FAIL, so a run that does not build or ends without a verdict fails the target
define eco_top_sim
	@mkdir -p $(ECO_BENCH_DIR)
	@test -d $(2)/tests/cases || { echo "$(1): FAIL, no source copy in $(2)"; exit 1; }
	@echo "simulate: $(1) in $(2), expecting $(4)"
	@start=$$(date +%s); \
	  cd $(2) && $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed $(CHECKS_SEED) --top acq_top_tb $(BENCH_TOP_FILES) $(3) > $(ECO_BENCH_DIR)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -o "^BENCH \(PASS\|FAIL\)" $(ECO_BENCH_DIR)/$(1).log | tail -n 1); \
	  grep -m 3 "ERROR" $(ECO_BENCH_DIR)/$(1).log; \
	  echo "$(1): $${verdict:-no verdict}, exit $$status, $$seconds s, log $(ECO_BENCH_DIR)/$(1).log"; \
	  case "$(4)" in \
	    pass) test "$$verdict" = "BENCH PASS" && test $$status -eq 0 && ! grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$(1).log \
	      || { echo "$(1): FAIL, the run did not pass"; false; } ;; \
	    fail) grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$(1).log && echo "$(1): failed as expected" \
	      || { echo "$(1): FAIL, no BENCH FAIL"; false; } ;; \
	    *) echo "$(1): unknown verdict $(4)"; false ;; \
	  esac
endef

# One run a target: $(call eco_top_rule,NAME,PREREQUISITE,SOURCES,PLUSARGS,VERDICT)
define eco_top_rule
.PHONY: $(1)
$(1): $(2)
	$$(call eco_top_sim,$(1),$(3),$(4),$(5))
endef
