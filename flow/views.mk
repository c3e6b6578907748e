# Hand-off views of the routed revision

VIEWS_DIR = $(STAGE_DIR)/views
VIEW_MODES = puu_func puu_shift
VIEW_CORNERS = slow fast
VIEW_SCRIPT = BUILD_DIR=$(STAGE_DIR) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/7_views.tcl

.PHONY: views

views: $(VIEWS_DIR)/puu.sha1

$(STAGE_DIR)/7_views.stamp: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds FORCE
	$(call content_stamp,flow/7_views.tcl $(FLOW_SHARED) $(SDC_FILES) $(STAGE_DIR)/6_final.odb \
		$(VIEW_CORNERS:%=$(STAGE_DIR)/6_final_%.spef) $(STAGE_DIR)/6_final.gds)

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
	for corner in $(VIEW_CORNERS); do \
		cp $(STAGE_DIR)/6_final_$$corner.spef $(VIEWS_DIR)/puu_$$corner.spef; \
	done

	cd $(VIEWS_DIR) && sha1sum $$(ls | grep -v '^puu\.sha1$$') > puu.sha1.new && mv puu.sha1.new puu.sha1
	@ls $(VIEWS_DIR)
