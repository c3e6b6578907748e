# Whole sign-off of both revisions

REVISIONS = base final
SIGNOFF_CORES = 8

# Every step runs even when an earlier one failed, so that one run lists all the open work. A revision that
# did not build is not given to the sign-off command, and make exits 1 at the end if any step failed or
# any verdict was short of SIGNOFF PASS. Sign-off runs one revision at a time, since each takes most of
# the machine's memory.
signoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory clean REVISION=$$revision; \
		$(MAKE) --no-print-directory gds views REVISION=$$revision || failed="$$failed build_$$revision"; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	for revision in $(REVISIONS); do \
		log=$(BUILD)/signoff/puu_$$revision.log; \
		case "$$failed " in \
			*" build_$$revision "*) echo "puu_$$revision: not built, sign-off not run"; failed="$$failed signoff_$$revision"; continue;; \
		esac; \
		echo "signoff run signoff/puu_$$revision.toml --record -j $(SIGNOFF_CORES) > $$log"; \
		signoff run signoff/puu_$$revision.toml --record -j $(SIGNOFF_CORES) > $$log 2>&1; \
		tail -1 $$log; \
		tail -1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff_$$revision"; \
	done; \
	for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory checks REVISION=$$revision || failed="$$failed checks_$$revision"; \
		$(MAKE) --no-print-directory equiv REVISION=$$revision || failed="$$failed equiv_$$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
