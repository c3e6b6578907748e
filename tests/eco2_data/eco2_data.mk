# ECO 2 data runs against the reference model

ECO2_DATA = $(BUILD)/eco2_data
ECO2_DATA_CASES = tests/cases/eco2
ECO2_DATA_NAMES = cut_pdv pause_pdv whole_pdv whole_mod reset_host_last
ECO2_DATA_GENERATE = python3 tests/eco2_data/gen_eco2_data.py --source $(ECO1_SRC)
ECO2_DATA_COMPARE = python3 tests/eco2_data/compare_eco2_data.py
ECO2_DATA_TB = tests/eco2_data/eco2_data_tb.sv
ECO2_DATA_FLAGS = $(subst --top-module puu_tb,--top-module eco2_data_tb,$(subst --build-jobs 4,--build-jobs 3,$(ECO1_VERILATOR_FLAGS)))

# Cases, from ECO 1's patched model
.PHONY: eco2_data_cases eco2_data_cases_check

# A failed run leaves the committed cases as they are
eco2_data_cases:
	rm -rf $(ECO2_DATA)/cases_new
	$(ECO2_DATA_GENERATE) --out $(ECO2_DATA)/cases_new
	rm -rf $(ECO2_DATA_CASES)
	cp -r $(ECO2_DATA)/cases_new $(ECO2_DATA_CASES)

# CI: the committed cases are what the generator writes
eco2_data_cases_check:
	@rm -rf $(ECO2_DATA)/cases && mkdir -p $(ECO2_DATA)
	@$(ECO2_DATA_GENERATE) --out $(ECO2_DATA)/cases > $(ECO2_DATA)/cases.log 2>&1 \
		|| { tail -20 $(ECO2_DATA)/cases.log; exit 1; }
	@passed=0; failed=0; \
	for name in $$( (cd $(ECO2_DATA)/cases && ls; cd $(CURDIR)/$(ECO2_DATA_CASES) && ls) 2>/dev/null | sort -u); do \
		if cmp -s $(ECO2_DATA)/cases/$$name $(ECO2_DATA_CASES)/$$name; then passed=$$((passed + 1)); \
		else echo "FAIL $(ECO2_DATA_CASES)/$$name: missing, or not what the generator writes"; failed=$$((failed + 1)); fi; \
	done; \
	echo "eco2 data cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Benches
# The RTL copies of ECO 2 (eco2_*) and the ones without it (unchanged_*) are made by make eco1_source,
# lp_source and eco2_source. We never remake them here, so a missing copy fails the build and the runs.
ECO2_DATA_RTL_eco2_base = $(ECO2_SRC)/rtl
ECO2_DATA_RTL_eco2_final = $(ECO2_LP_SRC)/rtl
ECO2_DATA_RTL_unchanged_base = $(ECO1_SRC)/rtl
ECO2_DATA_RTL_unchanged_final = $(LP_SRC)/rtl

# RTL folder of bench $(1), as a shell test that fails with a message
ECO2_DATA_RTL_CHECK = test -f $(ECO2_DATA_RTL_$(1))/puu.sv \
	|| { echo "FAIL $(ECO2_DATA_RTL_$(1))/puu.sv is missing: make eco1_source, lp_source and eco2_source write it"; exit 1; }

# bench $(1) of revision $(2), built in $(ECO2_DATA)/$(1)
define eco2_data_build
	@$(call ECO2_DATA_RTL_CHECK,$(1))
	rm -rf $(ECO2_DATA)/$(1)
	mkdir -p $(ECO2_DATA)/$(1)
	verilator $(ECO2_DATA_FLAGS) --Mdir $(ECO2_DATA)/$(1) -o Veco2_data_tb $(ECO2_DATA_RTL_$(1))/revision_$(2).sv \
		$$(ls $(ECO2_DATA_RTL_$(1))/*_pkg.sv) $$(ls $(ECO2_DATA_RTL_$(1))/*.sv | grep -v -e /revision_ -e _pkg.sv) \
		$(TB_MODELS) $(ECO2_DATA_TB) > $(ECO2_DATA)/$(1).build.log 2>&1 \
		|| (tail -30 $(ECO2_DATA)/$(1).build.log; false)
endef

$(ECO2_DATA)/eco2_base/Veco2_data_tb: $(ECO2_DATA_TB) $(wildcard $(ECO2_DATA_RTL_eco2_base)/*.sv)
	$(call eco2_data_build,eco2_base,base)

$(ECO2_DATA)/eco2_final/Veco2_data_tb: $(ECO2_DATA_TB) $(wildcard $(ECO2_DATA_RTL_eco2_final)/*.sv)
	$(call eco2_data_build,eco2_final,final)

$(ECO2_DATA)/unchanged_base/Veco2_data_tb: $(ECO2_DATA_TB) $(wildcard $(ECO2_DATA_RTL_unchanged_base)/*.sv)
	$(call eco2_data_build,unchanged_base,base)

$(ECO2_DATA)/unchanged_final/Veco2_data_tb: $(ECO2_DATA_TB) $(wildcard $(ECO2_DATA_RTL_unchanged_final)/*.sv)
	$(call eco2_data_build,unchanged_final,final)

# Shell function run_case NAME FOLDER: case NAME on bench $(1) of revision $(2), compared with NAME.$(2).hex
# in FOLDER, outputs in $(3). It prints the compare's lines and returns its status.
define eco2_data_run
	run_case() { \
		mkdir -p $(3); \
		$(ECO2_DATA)/$(1)/Veco2_data_tb +case=$$1 +cases=$(ECO2_DATA_CASES) +out=$(3)/$$1.out > $(3)/$$1.log 2>&1; \
		$(ECO2_DATA_COMPARE) $(3)/$$1.out $$2/$$1.$(2).hex > $(3)/$$1.compare 2>&1; \
		status=$$?; \
		sed 's|^|$(1): |' $(3)/$$1.compare; \
		return $$status; \
	}
endef

# Every case on the ECO 2 RTL of both revisions must match the model
.PHONY: test_eco2_data test_eco2_data-base test_eco2_data-final

test_eco2_data: test_eco2_data-base test_eco2_data-final

test_eco2_data-base test_eco2_data-final: test_eco2_data-%: $(ECO2_DATA)/eco2_%/Veco2_data_tb
	@$(call ECO2_DATA_RTL_CHECK,eco2_$*)
	@$(call eco2_data_run,eco2_$*,$*,$(ECO2_DATA)/runs/eco2_$*); \
	passed=0; failed=0; \
	for name in $(ECO2_DATA_NAMES); do \
		if run_case $$name $(ECO2_DATA_CASES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco2 data eco2_$*: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The check must fail where ECO 2 changed the data at the port
# Without ECO 2 the cut PDV tile stops the final revision's block, and in both revisions the stream restarts
# a tile late after the host reset. Each such case must fail for its reason, a word in the parentheses of the
# compare's FAIL line, and the other cases are reported without a verdict. Then one bit of one beat's TDATA
# is flipped in a copy of an expected file, and the compare must fail at that beat alone.
ECO2_DATA_BAD_base = reset_host_last:mismatch
ECO2_DATA_BAD_final = cut_pdv:time-out reset_host_last:mismatch
ECO2_DATA_CORRUPT = $(ECO2_DATA)/corrupt

.PHONY: test_eco2_data_bad test_eco2_data_bad-base test_eco2_data_bad-final test_eco2_data_bad-corrupt

test_eco2_data_bad: test_eco2_data_bad-base test_eco2_data_bad-final test_eco2_data_bad-corrupt

test_eco2_data_bad-base test_eco2_data_bad-final: test_eco2_data_bad-%: $(ECO2_DATA)/unchanged_%/Veco2_data_tb
	@$(call ECO2_DATA_RTL_CHECK,unchanged_$*)
	@$(call eco2_data_run,unchanged_$*,$*,$(ECO2_DATA)/runs/unchanged_$*); \
	passed=0; failed=0; \
	for name in $(ECO2_DATA_NAMES); do \
		reason=$$(for entry in $(ECO2_DATA_BAD_$*); do [ $${entry%%:*} = $$name ] && echo $${entry#*:}; done); \
		if run_case $$name $(ECO2_DATA_CASES); then result=PASS; else result=FAIL; fi; \
		found=$$(tail -1 $(ECO2_DATA)/runs/unchanged_$*/$$name.compare | sed -n 's/^FAIL .*(\(.*\))$$/, \1,/p'); \
		if [ -z "$$reason" ]; then \
			echo "unchanged_$*: $$name: $$result, not judged"; \
		elif [ $$result = FAIL ] && case "$$found" in *", $$reason,"*) true ;; *) false ;; esac; then \
			echo "unchanged_$*: $$name: failed as expected ($$reason)"; passed=$$((passed + 1)); \
		else \
			echo "unchanged_$*: $$name: did not fail with $$reason"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "selftest unchanged_$*: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The flipped bit is bit 16 of pixel word 0 (the wrap count's lowest bit) of tile 1 beat 200 in whole_pdv,
# final revision
test_eco2_data_bad-corrupt: $(ECO2_DATA)/eco2_final/Veco2_data_tb
	@$(call ECO2_DATA_RTL_CHECK,eco2_final)
	@rm -rf $(ECO2_DATA_CORRUPT) && mkdir -p $(ECO2_DATA_CORRUPT)
	@awk '$$1 == 1 && $$2 == 200 && NF == 5 { digits = "0123456789abcdef"; value = index(digits, substr($$5, 12, 1)) - 1; \
		value = value % 2 ? value - 1 : value + 1; $$5 = substr($$5, 1, 11) substr(digits, value + 1, 1) substr($$5, 13) } { print }' \
		$(ECO2_DATA_CASES)/whole_pdv.final.hex > $(ECO2_DATA_CORRUPT)/whole_pdv.final.hex
	@$(call eco2_data_run,eco2_final,final,$(ECO2_DATA_CORRUPT)); \
	changed=$$(cmp -l $(ECO2_DATA_CASES)/whole_pdv.final.hex $(ECO2_DATA_CORRUPT)/whole_pdv.final.hex | wc -l); \
	if [ $$changed -ne 1 ]; then \
		echo "selftest corrupt: 0 passed, 1 failed ($$changed bytes changed, not one)"; exit 1; \
	elif run_case whole_pdv $(ECO2_DATA_CORRUPT); then \
		echo "selftest corrupt: 0 passed, 1 failed (the corrupted file passed)"; exit 1; \
	elif grep -q '^  tile 1 beat 200 ' $(ECO2_DATA_CORRUPT)/whole_pdv.compare \
		&& [ $$(grep -c '^  tile' $(ECO2_DATA_CORRUPT)/whole_pdv.compare) -eq 1 ]; then \
		echo "selftest corrupt: 1 passed, 0 failed (one mismatch, at tile 1 beat 200)"; \
	else \
		echo "selftest corrupt: 0 passed, 1 failed (not the one mismatch at tile 1 beat 200)"; exit 1; \
	fi
