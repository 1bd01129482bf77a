# Release 2.0.1 sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model tests macros
ECO_BENCH_PATCHES := $(wildcard eco/model.patch eco/tb.patch)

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

# Bring a folder built aside into place, changing only files whose content differs, so that a
# run reading the sources meanwhile never sees them missing: $(call eco_sync,FOLDER)
define eco_sync
	@mkdir -p $(1)
	@rsync -a --checksum --delete $(1).new/ $(1)/
	@rm -rf $(1).new
endef

# Write the top bench cases again from the patched model
define eco_cases
	@echo "eco: top bench cases in $(1)/tests/cases"
	@cd $(1) && $(PYTHON) tests/gen_top_cases.py
endef

.PHONY: eco-sources

# Release 2.0.1: the patched RTL, model and benches
eco-sources:
	$(call eco_copy,$(ECO_SRC).new)
	$(call eco_apply,$(ECO_SRC).new,eco/rtl.patch $(ECO_BENCH_PATCHES))
	$(call eco_cases,$(ECO_SRC).new)
	$(call eco_sync,$(ECO_SRC))
