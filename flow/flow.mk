# Layout stages, from the synthesized netlist through detailed placement

export FLOW_HOME ?= /opt/orfs/flow

STAGE_DIR = $(BUILD)/$(REVISION)
SDC_FUNC = constraints/puu_func.sdc
SDC_FILES = constraints/common.sdc constraints/puu_func.sdc constraints/puu_shift.sdc
# A level's own settings, where it has any, follow the shared ones. A trial names another file in
# TRIAL_SETTINGS.
LEVEL_SETTINGS = $(or $(TRIAL_SETTINGS),$(wildcard flow/level_$(REVISION).tcl))
export LEVEL_SETTINGS
FLOW_SHARED = flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS) $(LEVEL_SETTINGS)

.PHONY: place route gds FORCE

place: $(STAGE_DIR)/3_place.def $(STAGE_DIR)/3_place.png $(STAGE_DIR)/3_place_density.png \
	$(if $(filter final_spare,$(REVISION)),$(STAGE_DIR)/4_0_spares.def)
route: $(STAGE_DIR)/5_3_route.def
gds: $(STAGE_DIR)/6_final.gds $(STAGE_DIR)/6_final.png

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds their sums and is
# replaced only when they differ. The sums go to a file of the shell's own, since two levels' runs can
# stamp a shared input at once.
define content_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

stage_input_2_1_floorplan = $(STAGE_DIR)/1_synth.v
stage_input_2_2_scan_swap = $(STAGE_DIR)/2_1_floorplan.odb
stage_input_2_3_macros = $(STAGE_DIR)/2_2_scan_swap.odb
stage_input_2_4_pins = $(STAGE_DIR)/2_3_macros.odb
stage_input_2_5_keepout = $(STAGE_DIR)/2_4_pins.odb
stage_input_2_6_taps = $(STAGE_DIR)/2_5_keepout.odb
stage_input_2_7_pdn = $(STAGE_DIR)/2_6_taps.odb
stage_input_3_1_global_place = $(STAGE_DIR)/2_7_pdn.odb
stage_input_3_2_scan_stitch = $(STAGE_DIR)/3_1_global_place.odb
stage_input_3_3_resize = $(STAGE_DIR)/3_2_scan_stitch.odb
stage_input_3_place = $(STAGE_DIR)/3_3_resize.odb
stage_input_4_1_cts = $(STAGE_DIR)/3_place.odb
stage_input_4_2_repair = $(STAGE_DIR)/4_1_cts.odb
stage_input_5_1_global_route = $(STAGE_DIR)/4_2_repair.odb
stage_input_5_2_fill = $(STAGE_DIR)/5_1_global_route.odb
stage_input_5_3_route = $(STAGE_DIR)/5_2_fill.odb
stage_input_5_4_eco = $(STAGE_DIR)/5_3_route.odb
stage_input_6_final = $(STAGE_DIR)/5_4_eco.odb

# The spare-cell level adds its spares in a stage of its own between detailed placement and the clock tree
SPARE_LEVEL = $(filter final_spare,$(REVISION))
ifneq ($(SPARE_LEVEL),)
stage_input_4_0_spares = $(STAGE_DIR)/3_place.odb
stage_input_4_1_cts = $(STAGE_DIR)/4_0_spares.odb
stage_source_4_1_cts = 4_0_spares
stage_script_4_0_spares = flow/spare_sites.py
endif

# The ECO level final_eco1 starts from the final revision's released routed database and has stages of
# its own, whose last writes the released flow's final files (6_final.*). The level base_eco1, which carries
# ECO 2 as well, is laid out from synthesis like a revision.
ECO_OF = $(patsubst %_eco1,%,$(filter final_eco1,$(REVISION)))

.SECONDEXPANSION:
ifeq ($(ECO_OF),)
LAYOUT_STAGES = 2_1_floorplan 2_2_scan_swap 2_3_macros 2_4_pins 2_5_keepout 2_6_taps 2_7_pdn \
	3_1_global_place 3_2_scan_stitch 3_3_resize 3_place $(if $(SPARE_LEVEL),4_0_spares) \
	4_1_cts 4_2_repair 5_1_global_route 5_2_fill 5_3_route 5_4_eco 6_final
else
LAYOUT_STAGES = eco_1_patch eco_2_route eco_3_final
endif

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.stamp): $(STAGE_DIR)/%.stamp: $$(stage_input_$$*) FORCE
	$(call content_stamp,flow/$*.tcl $(FLOW_SHARED) $(SDC_FILES) $(stage_input_$*) $(stage_script_$*))

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.odb): $(STAGE_DIR)/%.odb: $(STAGE_DIR)/%.stamp
	@date +%s > $(STAGE_DIR)/$*.start
	BUILD_DIR=$(STAGE_DIR) RELEASED_DIR=$(BUILD)/$(ECO_OF) SDC_FILE=$(SDC_FUNC) \
		STAGE_SOURCE=$(stage_source_$*) $(LAYOUT) flow/$*.tcl > $(STAGE_DIR)/$*.log 2>&1 \
		|| { tail -30 $(STAGE_DIR)/$*.log; exit 1; }
	@echo "runtime_s $$(( $$(date +%s) - $$(cat $(STAGE_DIR)/$*.start) ))" >> $(STAGE_DIR)/$*.rpt
	@rm -f $(STAGE_DIR)/$*.start
	@sed -n '/^max_delay/q;p' $(STAGE_DIR)/$*.rpt

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.def): $(STAGE_DIR)/%.def: $(STAGE_DIR)/%.odb ;

$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit flow/picture.tcl > $(STAGE_DIR)/$*_picture.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/$*_picture.log; exit 1; }

# The routed picture at the size that runs/ keeps
$(STAGE_DIR)/6_final_small.png: $(STAGE_DIR)/6_final.png
	convert $< -resize 753x553 -strip $@

# Placement density map
$(STAGE_DIR)/3_place_density.png: $(STAGE_DIR)/3_place.def flow/density.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit flow/density.tcl > $(STAGE_DIR)/3_place_density.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/3_place_density.log; exit 1; }

# GDS, with the kit's layouts of the cells and SRAMs in place of their abstracts
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
GDS_LAYOUTS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.def flow/gds.py
	python3 flow/gds.py def_file=$< gds_file=$@ map_file=$(PLATFORM_DIR)/sg13g2.map \
		lef_files="$(GDS_LEF_FILES)" layouts="$(GDS_LAYOUTS)" > $(STAGE_DIR)/6_final_gds.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(STAGE_DIR)/6_final_gds.log
