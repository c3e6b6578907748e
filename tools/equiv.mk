# Equivalence of the flow's last netlist with the RTL

# Last netlist of the flow
# Before 6_final.v exists, the netlist is written from the latest DEF after scan stitching, so that the
# chains and the clock trees are part of the proof. NETLIST may also name a DEF.
EQUIV_STAGES = 5_4_eco 5_3_route 5_2_fill 5_1_global_route 4_2_repair 4_1_cts 3_place
NETLIST ?= $(firstword $(wildcard $(BUILD)/$(REVISION)/6_final.v $(EQUIV_STAGES:%=$(BUILD)/$(REVISION)/%.def)) \
	$(BUILD)/$(REVISION)/1_synth.v)

.PHONY: equiv equiv_bad equiv_eco1

# The netlist is read as it stands and is never a prerequisite, so that the check never starts the flow.
equiv:
	@BUILD=$(BUILD) tools/equiv.sh $(REVISION) $(NETLIST)

# Planted fault: one NAND of a copy becomes a NOR
equiv_bad:
	@BUILD=$(BUILD) tools/equiv.sh $(REVISION) $(NETLIST) plant

# The low-power level's netlist against final_eco1's RTL, so that its power patch is shown to change no
# function
equiv_eco1:
	@BUILD=$(BUILD) EQUIV_REFERENCE=final_eco1 tools/equiv.sh final_lp $(BUILD)/final_lp/6_final.v
