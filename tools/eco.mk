# Tool recipes of the metal-only ECO

# Map a patch module onto the cell types of a folder of Liberty views:
# $(call map_patch,MODULE,SDC,LIB_DIR,NETLIST)
define map_patch
	@echo "synth: $(1) onto the cells of $(3)"
	@$(GATESYN) --top eco_patch $(addprefix --lib ,$(sort $(wildcard $(3)/*.lib))) --sdc $(2) --same-polarity --threads 1 \
	  -o $(4) $(1) > $(4:.v=.log) 2>&1 || { tail -20 $(4:.v=.log); exit 1; }
	@grep -E "FLOW-040" $(4:.v=.log)
endef

# Map a patch onto the spares of one island where it can: $(call map_patch_to_island,MODULE,SDC,LIB_DIR,NETLIST,ASSIGN)
# ASSIGN takes the spares. With --forbid it exits 3 when the nearest island lacks a type that the
# mapping used, after adding that type to the cells left out, and the patch is mapped again. The
# last mapping that synthesis could make stands, and its spares are then taken across islands.
define map_patch_to_island
	@echo "synth: $(1) onto the cells of $(3), by island"
	@rm -f $(4) $(4:.v=.dont_use)
	@set -e; for round in 1 2 3 4 5 6 7 8; do \
	  if ! $(GATESYN) --top eco_patch $(addprefix --lib ,$(sort $(wildcard $(3)/*.lib))) --sdc $(2) --same-polarity \
	    --threads 1 $$(test -f $(4:.v=.dont_use) && sed 's/^/--dont-use /' $(4:.v=.dont_use)) -o $(4:.v=.try.v) $(1) \
	    > $(4:.v=.log) 2>&1; then \
	    test -f $(4) || { tail -5 $(4:.v=.log); exit 1; }; \
	    echo "synth: no mapping without $$(tail -1 $(4:.v=.dont_use)), so the last mapping stands"; \
	    $(5) --mapped $(4); break; \
	  fi; \
	  mv $(4:.v=.try.v) $(4); grep -E "FLOW-040" $(4:.v=.log); \
	  status=0; $(5) --mapped $(4) --forbid $(4:.v=.dont_use) || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	  if [ $$round -eq 8 ]; then $(5) --mapped $(4); fi; \
	done
endef
