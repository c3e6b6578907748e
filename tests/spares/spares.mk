# Spare cells of the routed design: kinds, regions, ties and distances to the logic
# The routed DEF is read as it stands and never named as a prerequisite, so that the check never starts the flow.

SPARES_DEF = $(BUILD)/$(REVISION)/6_final.def
SPARES_DIR = $(BUILD)/checks/spares/$(REVISION)
SPARES_BAD = $(BUILD)/checks/spares_bad/$(REVISION)
SPARES_CHECK = python3 tests/spares/check_spares.py

.PHONY: spares_check spares_check_bad

spares_check:
	@mkdir -p $(SPARES_DIR)
	@status=0; $(SPARES_CHECK) --def $(SPARES_DEF) > $(SPARES_DIR)/check.log 2>&1 || status=$$?; \
	cat $(SPARES_DIR)/check.log; exit $$status

# Planted faults, each in its own copy: a spare inverter's input on a functional net, and band A stripped of spares
spares_check_bad:
	@rm -rf $(SPARES_BAD); mkdir -p $(SPARES_BAD)
	@caught=0; \
	for fault in functional_net stripped_region; do \
		case $$fault in \
			functional_net) expected='^FAIL (isolated|tied):' ;; \
			stripped_region) expected='^FAIL distance_' ;; \
		esac; \
		if ! python3 tests/spares/plant_fault.py $$fault $(SPARES_DEF) $(SPARES_BAD)/$$fault.def \
				> $(SPARES_BAD)/$$fault.plant.log 2>&1; then \
			cat $(SPARES_BAD)/$$fault.plant.log; echo "missed: $$fault, not planted"; continue; \
		fi; \
		cat $(SPARES_BAD)/$$fault.plant.log; \
		if $(SPARES_CHECK) --def $(SPARES_BAD)/$$fault.def > $(SPARES_BAD)/$$fault.log 2>&1; then \
			echo "missed: $$fault, the check passed"; \
		elif grep -Eq "$$expected" $(SPARES_BAD)/$$fault.log; then \
			grep -E "$$expected" $(SPARES_BAD)/$$fault.log | sed "s/^/caught $$fault: /"; \
			caught=$$((caught + 1)); \
		else \
			echo "missed: $$fault, the check failed on other items"; grep '^FAIL' $(SPARES_BAD)/$$fault.log; \
		fi; \
	done; \
	echo "selftest: $$caught passed, $$((2 - caught)) failed"; [ $$caught -eq 2 ]
