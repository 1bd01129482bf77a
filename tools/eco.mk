# Tool recipes of the metal-only ECO

# Map a patch module onto the cell types of a folder of Liberty views:
# $(call map_patch,MODULE,SDC,LIB_DIR,NETLIST)
define map_patch
	@echo "synth: $(1) onto the cells of $(3)"
	@$(GATESYN) --top eco_patch $(addprefix --lib ,$(sort $(wildcard $(3)/*.lib))) --sdc $(2) --same-polarity --threads 1 \
	  -o $(4) $(1) > $(4:.v=.log) 2>&1 || { tail -20 $(4:.v=.log); exit 1; }
	@grep -E "FLOW-040" $(4:.v=.log)
endef
