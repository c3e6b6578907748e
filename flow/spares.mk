# Spare-cell level: its picture, and a metal-only change on a copy of its routed database
#
# make metal_eco takes spares into use without changing the function (flow/metal_eco.tcl) and writes the
# changed layout and its GDS to $(METAL_ECO_DIR). signoff/puu_final_spare_metal.toml holds it to the
# level's routed DEF with its base layers, pins and outline.

METAL_ECO_LEVEL = final_spare
METAL_ECO_DIR = $(BUILD)/$(METAL_ECO_LEVEL)_metal

.PHONY: metal_eco

metal_eco: $(METAL_ECO_DIR)/metal_eco.gds $(METAL_ECO_DIR)/routing_diff.txt

$(METAL_ECO_DIR)/metal_eco.stamp: $(BUILD)/$(METAL_ECO_LEVEL)/6_final.odb FORCE
	$(call content_stamp,flow/metal_eco.tcl flow/settings.tcl flow/common.tcl flow/level_$(METAL_ECO_LEVEL).tcl \
		$(LAYOUT_SETTINGS) $(SDC_FILES) $(BUILD)/$(METAL_ECO_LEVEL)/6_final.odb)

$(METAL_ECO_DIR)/metal_eco.odb: $(METAL_ECO_DIR)/metal_eco.stamp
	cp $(BUILD)/$(METAL_ECO_LEVEL)/6_final.odb $(METAL_ECO_DIR)/6_final.odb
	BUILD_DIR=$(METAL_ECO_DIR) SDC_FILE=$(SDC_FUNC) LEVEL_SETTINGS=flow/level_$(METAL_ECO_LEVEL).tcl \
		$(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 \
		|| { tail -30 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }
	@cat $(METAL_ECO_DIR)/metal_eco_changes.txt
	@sed -n '/^max_delay/q;p' $(METAL_ECO_DIR)/metal_eco.rpt

$(METAL_ECO_DIR)/metal_eco.def: $(METAL_ECO_DIR)/metal_eco.odb ;

$(METAL_ECO_DIR)/metal_eco.gds: $(METAL_ECO_DIR)/metal_eco.def flow/gds.py
	python3 flow/gds.py def_file=$< gds_file=$@ map_file=$(PLATFORM_DIR)/sg13g2.map \
		lef_files="$(GDS_LEF_FILES)" layouts="$(GDS_LAYOUTS)" > $(METAL_ECO_DIR)/metal_eco_gds.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/metal_eco_gds.log; exit 1; }
	@tail -1 $(METAL_ECO_DIR)/metal_eco_gds.log

# Nets whose wiring changed, with the layers of their wires before and after
$(METAL_ECO_DIR)/routing_diff.txt: $(METAL_ECO_DIR)/metal_eco.def flow/routing_diff.py
	python3 flow/routing_diff.py $(BUILD)/$(METAL_ECO_LEVEL)/6_final.def $< > $@
	@tail -12 $@

# Picture of the level with its spares marked
.PHONY: spares_picture

spares_picture: $(BUILD)/$(METAL_ECO_LEVEL)/spares.png

$(BUILD)/$(METAL_ECO_LEVEL)/spares.png: $(BUILD)/$(METAL_ECO_LEVEL)/6_final.def flow/spares_picture.py flow/eco_picture.py
	python3 flow/spares_picture.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
