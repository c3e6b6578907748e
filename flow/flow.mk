# Layout stages, from the synthesized netlist through detailed placement

export FLOW_HOME ?= /opt/orfs/flow

STAGE_DIR = $(BUILD)/$(REVISION)
SDC_FUNC = constraints/puu_func.sdc
SDC_FILES = constraints/common.sdc constraints/puu_func.sdc constraints/puu_shift.sdc
FLOW_SHARED = flow/settings.tcl flow/common.tcl

.PHONY: place FORCE

place: $(STAGE_DIR)/3_place.def $(STAGE_DIR)/3_place.png

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds their sums and is
# replaced only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

.SECONDEXPANSION:
LAYOUT_STAGES = 2_1_floorplan 2_2_scan_swap 2_3_macros 2_4_pins 2_5_keepout 2_6_taps 2_7_pdn \
	3_1_global_place 3_2_scan_stitch 3_3_resize 3_place

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.stamp): $(STAGE_DIR)/%.stamp: $$(stage_input_$$*) FORCE
	$(call content_stamp,flow/$*.tcl $(FLOW_SHARED) $(SDC_FILES) $(stage_input_$*))

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.odb): $(STAGE_DIR)/%.odb: $(STAGE_DIR)/%.stamp
	BUILD_DIR=$(STAGE_DIR) SDC_FILE=$(SDC_FUNC) $(LAYOUT) flow/$*.tcl > $(STAGE_DIR)/$*.log 2>&1 \
		|| { tail -30 $(STAGE_DIR)/$*.log; exit 1; }
	@cat $(STAGE_DIR)/$*.rpt | head -12

$(LAYOUT_STAGES:%=$(STAGE_DIR)/%.def): $(STAGE_DIR)/%.def: $(STAGE_DIR)/%.odb ;

$(STAGE_DIR)/3_place.png: $(STAGE_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/picture.log; exit 1; }
