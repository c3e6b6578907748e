# Equivalence of the flow's last netlist with the RTL

# Last netlist of the flow
# Before 6_final.v exists, the netlist is written from the latest DEF after scan stitching, so that the
# chains and the clock trees are part of the proof. NETLIST may also name a DEF.
EQUIV_STAGES = 5_4_eco 5_3_route 5_2_fill 5_1_global_route 4_2_repair 4_1_cts 3_place
NETLIST ?= $(firstword $(wildcard $(BUILD)/$(REVISION)/6_final.v $(EQUIV_STAGES:%=$(BUILD)/$(REVISION)/%.def)) \
	$(BUILD)/$(REVISION)/1_synth.v)

.PHONY: equiv equiv_bad

# The netlist is read as it stands and is never a prerequisite, so that the check never starts the flow.
equiv:
	@BUILD=$(BUILD) tools/equiv.sh $(REVISION) $(NETLIST)

# Planted fault: one NAND of a copy becomes a NOR
equiv_bad:
	@BUILD=$(BUILD) tools/equiv.sh $(REVISION) $(NETLIST) plant

# The low-power patch changes no function: its visited flags module, with the clock gates, against the
# released one. The rest of the level's RTL is final_eco1's but for the scan_en connection of that module,
# and make equiv REVISION=final_lp proves the routed netlist against the level's RTL. (The whole routed
# netlist against final_eco1's RTL ended without an answer after 1,629 s: 9,349 registers had no partner.)
.PHONY: equiv_patch equiv_patch_bad

equiv_patch: $(BUILD)/lp/src/applied
	@BUILD=$(BUILD) tools/equiv_patch.sh

# Planted fault: a group's gate opens for the next group's words
equiv_patch_bad: $(BUILD)/lp/src/applied
	@BUILD=$(BUILD) tools/equiv_patch.sh plant
