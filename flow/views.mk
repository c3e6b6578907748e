# Hand-off views of the routed revision

VIEWS_DIR = $(STAGE_DIR)/views
VIEW_MODES = puu_func puu_shift
VIEW_CORNERS = slow typical fast
VIEW_SCRIPT = BUILD_DIR=$(STAGE_DIR) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/7_views.tcl
# The typical parasitics are the extraction itself, the others carry their corner's capacitance factor
view_spef = $(STAGE_DIR)/6_final$(if $(filter typical,$(1)),,_$(1)).spef

.PHONY: views views_check views_check_bad model_check model_check_bad lef_compare

views: $(VIEWS_DIR)/puu.sha1

$(STAGE_DIR)/7_views.stamp: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds FORCE
	$(call content_stamp,flow/7_views.tcl $(FLOW_SHARED) $(SDC_FILES) $(STAGE_DIR)/6_final.odb \
		$(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) $(STAGE_DIR)/6_final.gds)

# The folder is emptied first, so that it holds only views of this database. The checksum list is written
# last and stands for the whole set.
$(VIEWS_DIR)/puu.sha1: $(STAGE_DIR)/7_views.stamp
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)

	VIEW=layout SDC_FILE=$(SDC_FUNC) $(VIEW_SCRIPT) > $(STAGE_DIR)/7_views_layout.log 2>&1 \
		|| { tail -30 $(STAGE_DIR)/7_views_layout.log; exit 1; }

	for mode in $(VIEW_MODES); do \
		log=$(STAGE_DIR)/7_views_$$mode.log; \
		VIEW=sdc SDC_FILE=constraints/$$mode.sdc $(VIEW_SCRIPT) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
		for corner in $(VIEW_CORNERS); do \
			log=$(STAGE_DIR)/7_views_$${mode}_$$corner.log; \
			VIEW=model VIEW_CORNER=$$corner SDC_FILE=constraints/$$mode.sdc $(VIEW_SCRIPT) > $$log 2>&1 \
				|| { tail -30 $$log; exit 1; }; \
		done; \
	done

	cp $(STAGE_DIR)/6_final.gds $(VIEWS_DIR)/puu.gds
	$(foreach corner,$(VIEW_CORNERS),cp $(call view_spef,$(corner)) $(VIEWS_DIR)/puu_$(corner).spef;)

	cd $(VIEWS_DIR) && sha1sum $$(ls | grep -v '^puu\.sha1$$') > puu.sha1.new && mv puu.sha1.new puu.sha1
	@ls $(VIEWS_DIR)

# Checks of the views. They read the views as they stand and never start the flow or sign-off.
VIEWS_CHECKS_DIR = $(BUILD)/checks/views/$(REVISION)

views_check:
	@python3 tests/views/check_views.py $(VIEWS_DIR)

# The functional models timed as one cell against a sign-off run on the same layout, by default the one that
# make signoff leaves. The run needs the slack check at least:
#   signoff run signoff/puu_$(REVISION).toml --only slack --out DIR, then MODEL_SIGNOFF=DIR
MODEL_SIGNOFF ?= $(BUILD)/signoff/puu_$(REVISION)
MODEL_CORNERS = slow,typical,fast

model_check:
	@python3 tests/views/compare_model.py --views $(VIEWS_DIR) --signoff $(MODEL_SIGNOFF) \
		--work $(VIEWS_CHECKS_DIR)/model --corners $(MODEL_CORNERS) --table $(VIEWS_CHECKS_DIR)/model_check.rst

# Planted faults in copies: a signal pin moved to Metal4, an obstruction in the keep-out and one on
# TopMetal2, VDD moved to Metal5, and one setup arc of the slow functional model 0.5 ns longer
VIEWS_BAD_DIR = $(BUILD)/checks/views_bad/$(REVISION)
LEF_ITEMS = lef pin places,lef obstructions,lef TopMetal2 free,lef supply pins

views_check_bad:
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@python3 tests/views/plant_faults.py lef $(VIEWS_DIR)/puu.lef $(VIEWS_BAD_DIR)/puu.lef
	@python3 tests/views/check_views.py $(VIEWS_BAD_DIR) --only "$(LEF_ITEMS)" | tee $(VIEWS_BAD_DIR)/check.log; \
	caught=0; \
	for item in "lef pin places" "lef obstructions" "lef TopMetal2 free" "lef supply pins"; do \
		grep -q "^FAIL $$item:" $(VIEWS_BAD_DIR)/check.log && caught=$$((caught + 1)) || echo "missed: $$item"; \
	done; \
	echo "selftest: $$caught passed, $$((4 - caught)) failed"; [ $$caught -eq 4 ]

model_check_bad:
	@rm -rf $(VIEWS_BAD_DIR)/model && mkdir -p $(VIEWS_BAD_DIR)/model
	@cp $(VIEWS_DIR)/puu_func.sdc $(VIEWS_DIR)/puu.v $(VIEWS_BAD_DIR)/model/
	@python3 tests/views/plant_faults.py model $(VIEWS_DIR)/puu_func_slow.lib $(VIEWS_BAD_DIR)/model/puu_func_slow.lib
	@python3 tests/views/compare_model.py --views $(VIEWS_BAD_DIR)/model --signoff $(MODEL_SIGNOFF) \
		--work $(VIEWS_BAD_DIR)/model/work --corners slow > $(VIEWS_BAD_DIR)/model/check.log; \
	grep '^FAIL' $(VIEWS_BAD_DIR)/model/check.log; \
	if [ "$$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/model/check.log)" = 1 ] \
			&& grep -q '^FAIL s_axis inputs slow setup:' $(VIEWS_BAD_DIR)/model/check.log; then \
		echo "selftest: 1 passed, 0 failed"; \
	else \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	fi

# The two revisions' abstracts, which must be equal but for the macro's name
# Every level's abstract against the base revision's: one outline with identical pins, ECOs included
LEF_LEVELS = final base_eco1 final_eco1 final_lp final_spare

lef_compare:
	@status=0; \
	for level in $(LEF_LEVELS); do \
		echo "$(BUILD)/base/views/puu.lef against $(BUILD)/$$level/views/puu.lef"; \
		python3 tests/views/compare_lef.py $(BUILD)/base/views/puu.lef $(BUILD)/$$level/views/puu.lef || status=1; \
	done; \
	exit $$status
