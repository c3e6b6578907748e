# Whole sign-off of both revisions, their ECO levels, the low-power level and the spare-cell level, as a
# release

REVISIONS = base final
LEVELS = $(foreach revision,$(REVISIONS),$(revision) $(revision)_eco1) final_lp final_spare
SIGNOFF_CORES = 14
SIGNOFF_LOG = $(BUILD)/signoff/make_signoff.log

# Every step runs even when an earlier one failed, so that one run lists all the open work. A level that
# did not build is not given to the sign-off command, and make exits 1 at the end if any step failed or
# any verdict was short of SIGNOFF PASS. The layouts build in two chains side by side, eight threads each:
# the base revision, then base_eco1 and the low-power level final_lp from synthesis, and the final revision,
# then its ECO level final_eco1 on the layout just built and the spare-cell level final_spare from
# synthesis. The sign-off runs follow one at a time with most of the machine, since each takes much of its
# memory, and the project's own checks come last. Each step's time goes to the log. A release run compares
# its figures with runs/signoff.csv and refuses to write them, so the record comes from an earlier whole
# run with --record.
signoff:
	@mkdir -p $(BUILD)/signoff; : > $(SIGNOFF_LOG); \
	stamp() { echo "$$(date -u +%H:%M:%S) $$*" | tee -a $(SIGNOFF_LOG); }; \
	failed=""; \
	stamp "layouts of $(REVISIONS), side by side"; \
	rm -rf $(BUILD)/eco1 $(BUILD)/lp $(BUILD)/eco2; \
	for revision in $(REVISIONS); do \
		if [ $$revision = base ]; then chain="base base_eco1 final_lp"; else chain="final final_eco1 final_spare"; fi; \
		( for level in $$chain; do \
			$(MAKE) --no-print-directory clean REVISION=$$level; \
			target=gds; [ $$level = final_eco1 ] && target=eco; \
			$(MAKE) --no-print-directory $$target views REVISION=$$level > $(BUILD)/signoff/build_$$level.log 2>&1 \
				|| touch $(BUILD)/signoff/build_$$level.failed; \
		  done ) & \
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
	stamp "make test_eco2"; \
	$(MAKE) --no-print-directory test_eco2 >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed test_eco2"; \
	stamp "make eco1_cases_check"; \
	$(MAKE) --no-print-directory eco1_cases_check >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed eco1_cases_check"; \
	stamp "make equiv_patch"; \
	$(MAKE) --no-print-directory equiv_patch >> $(SIGNOFF_LOG) 2>&1 || failed="$$failed equiv_patch"; \
	if [ -n "$$failed" ]; then stamp "make signoff: failed:$$failed"; exit 1; fi; \
	stamp "make signoff: every step passed"
