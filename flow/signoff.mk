# Whole sign-off of both revisions, their ECO 1 levels, the low-power level and the spare-cell level, as a
# release

REVISIONS = base final
LEVELS = $(foreach revision,$(REVISIONS),$(revision) $(revision)_eco1) final_lp final_spare
SIGNOFF_CORES = 14
SIGNOFF_LOG = $(BUILD)/signoff/make_signoff.log

# Every step runs even when an earlier one failed, so that one run lists all the open work. A level that
# did not build is not given to the sign-off command, and make exits 1 at the end if any step failed or
# any verdict was short of SIGNOFF PASS. The two revisions build side by side, eight threads each, each
# followed by its ECO level on the layout just built. The low-power level follows base_eco1, since its
# frozen check reads the base revision's routed layout, and the spare-cell level, laid out from the
# low-power level's netlist, follows it. The sign-off runs follow one at a time with most of
# the machine, since each takes much of its memory, and the project's own checks come last. Each step's
# time goes to the log. A release run compares its figures with runs/signoff.csv and refuses to write
# them, so the record comes from an earlier whole run with --record.
signoff:
	@mkdir -p $(BUILD)/signoff; : > $(SIGNOFF_LOG); \
	stamp() { echo "$$(date -u +%H:%M:%S) $$*" | tee -a $(SIGNOFF_LOG); }; \
	failed=""; \
	stamp "layouts of $(REVISIONS), side by side"; \
	rm -rf $(BUILD)/eco1 $(BUILD)/lp; \
	for revision in $(REVISIONS); do \
		( $(MAKE) --no-print-directory clean REVISION=$$revision; \
		  $(MAKE) --no-print-directory clean REVISION=$${revision}_eco1; \
		  $(MAKE) --no-print-directory gds views REVISION=$$revision > $(BUILD)/signoff/build_$$revision.log 2>&1 \
			|| touch $(BUILD)/signoff/build_$$revision.failed; \
		  $(MAKE) --no-print-directory eco views REVISION=$${revision}_eco1 \
			> $(BUILD)/signoff/build_$${revision}_eco1.log 2>&1 || touch $(BUILD)/signoff/build_$${revision}_eco1.failed; \
		  if [ $$revision = base ]; then \
			$(MAKE) --no-print-directory clean REVISION=final_lp; \
			$(MAKE) --no-print-directory gds views REVISION=final_lp > $(BUILD)/signoff/build_final_lp.log 2>&1 \
				|| touch $(BUILD)/signoff/build_final_lp.failed; \
			$(MAKE) --no-print-directory clean REVISION=final_spare; \
			$(MAKE) --no-print-directory gds views REVISION=final_spare > $(BUILD)/signoff/build_final_spare.log 2>&1 \
				|| touch $(BUILD)/signoff/build_final_spare.failed; \
		  fi ) & \
	done; \
	wait; \
	for revision in $(LEVELS); do \
		if [ -e $(BUILD)/signoff/build_$$revision.failed ]; then \
			rm -f $(BUILD)/signoff/build_$$revision.failed; failed="$$failed build_$$revision"; \
			tail -20 $(BUILD)/signoff/build_$$revision.log; \
		fi; \
	done; \
	stamp "layouts done:$${failed:- all built}"; \
	for revision in $(LEVELS); do \
		log=$(BUILD)/signoff/puu_$$revision.log; \
		case "$$failed " in \
			*" build_$$revision "*) stamp "puu_$$revision: not built, sign-off not run"; failed="$$failed signoff_$$revision"; continue;; \
		esac; \
		stamp "signoff run signoff/puu_$$revision.toml --release -j $(SIGNOFF_CORES)"; \
		signoff run signoff/puu_$$revision.toml --release -j $(SIGNOFF_CORES) > $$log 2>&1; \
		stamp "$$(tail -1 $$log)"; \
		tail -1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff_$$revision"; \
	done; \
	for revision in $(LEVELS); do \
		for check in checks equiv views_check model_check; do \
			stamp "make $$check REVISION=$$revision"; \
			$(MAKE) --no-print-directory $$check REVISION=$$revision >> $(SIGNOFF_LOG) 2>&1 \
				|| { failed="$$failed $${check}_$$revision"; stamp "make $$check REVISION=$$revision failed"; }; \
		done; \
	done; \
	stamp "make lef_compare"; \
	$(MAKE) --no-print-directory lef_compare >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed lef_compare"; \
	stamp "make proofs"; \
	$(MAKE) --no-print-directory proofs >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed proofs"; \
	stamp "make eco1_cases_check"; \
	$(MAKE) --no-print-directory eco1_cases_check >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed eco1_cases_check"; \
	stamp "make equiv_patch"; \
	$(MAKE) --no-print-directory equiv_patch >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed equiv_patch"; \
	if [ -n "$$failed" ]; then stamp "make signoff: failed:$$failed"; exit 1; fi; \
	stamp "make signoff: every step passed"
