# Mutant copies

MUTANTS := drop flag meet refuse restart snapshot underrun shift settle flagbit meetflag
MUTANT_DIR := $(BUILD)/mutants

# RTL folder of each mutant's runs
MUTANT_SOURCES_drop ?= $(MUTANT_DIR)/drop
MUTANT_SOURCES_flag ?= $(MUTANT_DIR)/flag
MUTANT_SOURCES_meet ?= $(MUTANT_DIR)/meet
MUTANT_SOURCES_refuse ?= $(MUTANT_DIR)/refuse
MUTANT_SOURCES_restart ?= $(MUTANT_DIR)/restart
MUTANT_SOURCES_snapshot ?= $(MUTANT_DIR)/snapshot
MUTANT_SOURCES_underrun ?= $(MUTANT_DIR)/underrun
MUTANT_SOURCES_shift ?= $(MUTANT_DIR)/shift
MUTANT_SOURCES_settle ?= $(MUTANT_DIR)/settle
MUTANT_SOURCES_flagbit ?= $(MUTANT_DIR)/flagbit
MUTANT_SOURCES_meetflag ?= $(MUTANT_DIR)/meetflag

.PHONY: $(MUTANTS:%=mutant-sources-%)

# Copy the sources and apply one patch to rtl/
# The unit testbenches run from the copy's own tb/, so it takes tb/, tests/ and macros/ too.
# A dry run comes first and refuses any offset or fuzz, so a patch that no longer fits the RTL
# stops here instead of landing on the wrong lines.
$(MUTANTS:%=mutant-sources-%): mutant-sources-%:
	@echo "mutant: tests/mutants/$*.patch into $(MUTANT_DIR)/$*"
	@rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*
	@cp -r rtl tb tests macros $(MUTANT_DIR)/$*/
	@if ! patch -p1 --dry-run --fuzz=0 -d $(MUTANT_DIR)/$* < tests/mutants/$*.patch > $(MUTANT_DIR)/$*.dry_run.log 2>&1 \
	  || grep -qE "offset|fuzz|already applied|Reversed" $(MUTANT_DIR)/$*.dry_run.log; then \
	  cat $(MUTANT_DIR)/$*.dry_run.log; echo "mutant: tests/mutants/$*.patch does not apply exactly to rtl/"; exit 1; fi
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(MUTANT_DIR)/$* < tests/mutants/$*.patch
	@rm -f $(MUTANT_DIR)/$*.dry_run.log
