# Tool commands and the synthesis step

SYNTHESIS = gatesyn
# The router's own settings, which the layout stages source after reading each database
LAYOUT_SETTINGS = tools/layout_hook.tcl
LAYOUT = LAYOUT_HOOK=$(LAYOUT_SETTINGS) ECO_HOOK=$(ECO_SETTINGS) laypnr -threads 8 -no_splash -exit
# The router's own settings for the repair rounds of an ECO
ECO_SETTINGS = tools/eco_hook.tcl

DESIGN_JSON = designs/puu_$(REVISION).json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_DIR = $(BUILD)/$(REVISION)/synth

.PHONY: synth synth_units

synth: $(BUILD)/$(REVISION)/1_synth.v

# The ECO level final_eco1 builds its operators as its released revision's synthesis did, from the choices
# that run wrote (a copy, taken before each build)
SYNTH_RELEASED = $(patsubst %_eco1,%,$(filter final_eco1,$(REVISION)))
SYNTH_LIKE = $(if $(SYNTH_RELEASED),$(BUILD)/$(SYNTH_RELEASED)/synth/synth_choices.txt)

# The build must say how many operators it built as the released run did (FLOW-063), and that must be
# at least 95 in 100: only operators that the patch changes are built anew
SYNTH_LIKE_CHECK = awk '/FLOW-063/ { found = 1; print; if ($$3 * 100 < $$5 * 95) bad = 1 } \
	END { if (!found) print "no count of operators built as the released synthesis"; exit (!found || bad) }'

# The low-power and spare-cell levels (final_lp, final_spare) build clock gates on register banks with an
# enable. gatesyn keeps the enable multiplexer of every register that a timing exception reaches, and the
# three reset exceptions of the functional constraints reach every register through its clear, so with them
# it gates nothing ("SEQ-011 ... no enable can be taken"). Their synthesis therefore reads a copy of the
# functional constraints without those three lines, and the layout and sign-off time the resets with the
# constraints as committed.
SYNTH_GATING = $(filter final_lp final_spare,$(REVISION))
SYNTH_GATING_SDC = $(SYNTH_DIR)/gating/puu_func.sdc
RESET_EXCEPTIONS = -e '/^set_max_delay .* -from \[get_ports {core_rst_n host_rst_n}\] -to \$$reset_synchronizers$$/d' \
	-e '/^set_false_path -hold -from \[get_ports {core_rst_n host_rst_n}\]$$/d' \
	-e '/^set_false_path -from \[get_cells u_core_reset.reset_second\*\] -to \$$released_units$$/d'
SYNTH_SDC = $(if $(SYNTH_GATING),$(SYNTH_GATING_SDC),$(SDC_FUNC))
SYNTH_MODE = $(if $(SYNTH_GATING),gating,$(if $(SYNTH_LIKE),like $(SYNTH_DIR)/released_choices.txt))

$(BUILD)/$(REVISION)/1_synth.stamp: FORCE
	$(if $(SYNTH_RELEASED),$(MAKE) --no-print-directory synth REVISION=$(SYNTH_RELEASED))
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_LIKE))

$(BUILD)/$(REVISION)/1_synth.v: $(BUILD)/$(REVISION)/1_synth.stamp
	@mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(SYNTH_DIR)/rtl.f
	$(if $(SYNTH_LIKE),cp $(SYNTH_LIKE) $(SYNTH_DIR)/released_choices.txt)
	$(if $(SYNTH_GATING),@mkdir -p $(dir $(SYNTH_GATING_SDC)); cp constraints/common.sdc $(dir $(SYNTH_GATING_SDC)); \
		sed $(RESET_EXCEPTIONS) $(SDC_FUNC) > $(SYNTH_GATING_SDC); \
		removed=$$(( $$(wc -l < $(SDC_FUNC)) - $$(wc -l < $(SYNTH_GATING_SDC)) )); \
		echo "reset exceptions left out of the synthesis constraints: $$removed"; [ $$removed -eq 3 ])
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_MODE) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(if $(SYNTH_LIKE),@$(SYNTH_LIKE_CHECK) $(SYNTH_DIR)/synth.log)
	cp $(SYNTH_DIR)/synth.v $@
	@cat $(SYNTH_DIR)/synth_count.txt

# Cells and area by unit, from a second build with the units kept apart
synth_units: $(BUILD)/$(REVISION)/1_synth.stamp
	@mkdir -p $(BUILD)/$(REVISION)/synth_units
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(BUILD)/$(REVISION)/synth_units/rtl.f
	$(SYNTHESIS) tools/synth.tcl $(BUILD)/$(REVISION)/synth_units/rtl.f $(SDC_FUNC) $(BUILD)/$(REVISION)/synth_units units \
		> $(BUILD)/$(REVISION)/synth_units/synth.log 2>&1 || { tail -20 $(BUILD)/$(REVISION)/synth_units/synth.log; exit 1; }
	@cat $(BUILD)/$(REVISION)/synth_units/synth_units.txt
