# Release 1.1 sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RELEASE_SRC := $(ECO_DIR)/release_src
ECO_MUTANT_SRC := $(ECO_DIR)/mutant_src
ECO_COPIED := rtl tb model tests macros
ECO_BENCH_PATCHES := eco/model.patch eco/tb.patch

# Apply patches in order to a folder: $(call eco_apply,FOLDER,PATCHES)
# Each patch must apply exactly, so a dry run refuses any offset or fuzz before the real run.
define eco_apply
	@set -e; for patch in $(2); do \
	  echo "eco: $$patch into $(1)"; \
	  if ! patch -p1 --dry-run --fuzz=0 -d $(1) < $$patch > $(1).dry_run.log 2>&1 \
	    || grep -qE "offset|fuzz|already applied|Reversed" $(1).dry_run.log; then \
	    cat $(1).dry_run.log; echo "eco: $$patch does not apply cleanly"; exit 1; fi; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(1) < $$patch; \
	done; rm -f $(1).dry_run.log
endef

# Copy the committed sources to a folder: $(call eco_copy,FOLDER)
define eco_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(ECO_COPIED) $(1)/
endef

# Write the top bench cases again from the patched model
define eco_cases
	@echo "eco: top bench cases in $(1)/tests/cases"
	@cd $(1) && $(PYTHON) tests/gen_top_cases.py
endef

.PHONY: eco-sources eco-release-sources eco-mutant-sources eco-model

# Release 1.1: the patched RTL, model and benches
eco-sources:
	$(call eco_copy,$(ECO_SRC))
	$(call eco_apply,$(ECO_SRC),eco/rtl.patch $(ECO_BENCH_PATCHES))
	$(call eco_cases,$(ECO_SRC))

# Release 1.0 RTL with the patched model and benches, on which the new tests must fail
eco-release-sources:
	$(call eco_copy,$(ECO_RELEASE_SRC))
	$(call eco_apply,$(ECO_RELEASE_SRC),$(ECO_BENCH_PATCHES))
	$(call eco_cases,$(ECO_RELEASE_SRC))

# Release 1.1 with the drop count left ungated by the threshold, which the partition bench must catch
eco-mutant-sources:
	$(call eco_copy,$(ECO_MUTANT_SRC))
	$(call eco_apply,$(ECO_MUTANT_SRC),eco/rtl.patch eco/mutant_drop.patch $(ECO_BENCH_PATCHES))
	$(call eco_cases,$(ECO_MUTANT_SRC))

# Checks of the patched model
eco-model: eco-sources
	@cd $(ECO_SRC) && $(PYTHON) model/test_acq_model.py
