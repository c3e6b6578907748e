# Testbench runs on the RTL, in Verilator
# TB_RUNS holds one run a word, its plusargs joined by commas.

TB_BUILD ?= $(BUILD)/tb
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

TB_RUNS = \
	+test=workload \
	+test=config \
	+test=errors \
	+test=masks \
	+test=unwrap \
	+test=backpressure,+seed=3 \
	+test=reset_core \
	+test=reset_host \
	+test=reset_sweep \
	+test=reset_both,+seed=5,+verilator+rand+reset+2 \
	+test=reset_pdv,+seed=7,+verilator+rand+reset+2

TB_MODELS = \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# the revision package comes first, and the other one is left out
TB_RTL = $(filter-out rtl/revision_%.sv,$(wildcard rtl/*_pkg.sv)) \
	$(filter-out rtl/revision_%.sv rtl/%_pkg.sv,$(wildcard rtl/*.sv))

# Both revisions run by default
TB_REVISIONS = base final
TB_DEFAULT = base final

VERILATOR_FLAGS = --binary --timing --top-module puu_tb -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
	-DFUNCTIONAL --build-jobs 8

.PHONY: test cases $(addprefix test-,$(TB_REVISIONS))

test: $(addprefix test-,$(TB_DEFAULT)) unit

$(TB_BUILD)/%/Vpuu_tb: rtl/revision_%.sv $(TB_RTL) $(wildcard tb/*.sv)
	mkdir -p $(TB_BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(TB_BUILD)/$* -o Vpuu_tb \
		rtl/revision_$*.sv $(TB_RTL) $(TB_MODELS) $(wildcard tb/*.sv) > $(TB_BUILD)/$*.build.log 2>&1 \
		|| (tail -30 $(TB_BUILD)/$*.build.log; false)

# every run must end with BENCH PASS
$(addprefix test-,$(TB_REVISIONS)): test-%: $(TB_BUILD)/%/Vpuu_tb
	@status=0; passed=0; failed=0; \
	for run in $(TB_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(TB_BUILD)/$*.$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		$< $$args +period_ns=6.666 > $$log 2>&1; \
		verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -1); \
		echo "$*: $$args: $$verdict"; \
		case "$$verdict" in "BENCH PASS") passed=$$((passed + 1)) ;; *) status=1; failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "bench $*: $$passed passed, $$failed failed"; \
	exit $$status

# unit benches of the engine, the front end and the back end
.PHONY: unit
unit:
	$(MAKE) -C tests/unit/engine
	$(MAKE) -C tests/unit/front_end
	$(MAKE) -C tests/unit/front_end REVISION=final
	$(MAKE) -C tests/unit/back_end

cases:
	python3 tests/gen_cases.py

# Proof that bit 17 of the PDV product's high half is set only with a saturating partial product, so the
# mutant that holds it at 0 is equivalent. Registers are free in the proof, so total and scale take every
# value. The planted case claims the same of bit 16, which can be set, and must fail.
PROOF_DIR = $(BUILD)/proofs
PDV_PROOF = yosys -q -p "script tests/proofs/pdv_quality.ys; \
	sat -ignore_unknown_cells -verify -set partial_over 0 -prove partial_high[$(1)] 0 -show total,scale"

# Proof that a release register's output stays low at the edge where its input rises, so the functional
# constraints may drop the paths from the core reset synchronizer through the release gates. The planted
# case takes the gate's output straight from the input and must fail.
RESET_PROOF = yosys -q -p "read_slang $(1) tests/proofs/reset_release.sv --top reset_release; \
	hierarchy -top reset_release; proc; flatten; opt_clean; async2sync; \
	sat -tempinduct -set-init-zero -verify -prove held_low 1"

.PHONY: proofs proofs_bad
proofs:
	@mkdir -p $(PROOF_DIR)
	@$(call PDV_PROOF,17) -l $(PROOF_DIR)/pdv_bit17.log > /dev/null 2>&1 \
		&& grep -q 'no model found: SUCCESS' $(PROOF_DIR)/pdv_bit17.log \
		&& echo "PASS pdv product: high half's bit 17 only with a saturating partial product" \
		|| { echo "FAIL pdv product: see $(PROOF_DIR)/pdv_bit17.log"; exit 1; }
	@$(call RESET_PROOF,rtl/reset_stage.sv) -l $(PROOF_DIR)/reset_release.log > /dev/null \
		&& grep -q 'Induction step proven: SUCCESS' $(PROOF_DIR)/reset_release.log \
		&& echo "PASS release register: output low at the edge where the input rises" \
		|| { echo "FAIL release register: see $(PROOF_DIR)/reset_release.log"; exit 1; }

proofs_bad:
	@mkdir -p $(PROOF_DIR)
	@sed 's/(released & rst_n_in)/rst_n_in/' rtl/reset_stage.sv > $(PROOF_DIR)/reset_stage_bad.sv
	@if cmp -s rtl/reset_stage.sv $(PROOF_DIR)/reset_stage_bad.sv; then \
		echo "selftest: 0 passed, 1 failed (release gate not found to plant the fault)"; exit 1; \
	elif $(call RESET_PROOF,$(PROOF_DIR)/reset_stage_bad.sv) -l $(PROOF_DIR)/reset_release_bad.log > /dev/null; then \
		echo "selftest: 0 passed, 1 failed (ungated release proved)"; exit 1; \
	elif grep -q 'model found for base case: FAIL' $(PROOF_DIR)/reset_release_bad.log; then \
		echo "selftest: 1 passed, 0 failed (ungated release has a counterexample)"; \
	else \
		echo "selftest: 0 passed, 1 failed (no result in $(PROOF_DIR)/reset_release_bad.log)"; exit 1; \
	fi
	@if $(call PDV_PROOF,16) -l $(PROOF_DIR)/pdv_bit16.log > /dev/null 2>&1; then \
		echo "selftest: 0 passed, 1 failed (bit 16 proved constant)"; exit 1; \
	elif grep -q 'model found: FAIL' $(PROOF_DIR)/pdv_bit16.log; then \
		echo "selftest: 1 passed, 0 failed (bit 16 has a counterexample)"; \
	else \
		echo "selftest: 0 passed, 1 failed (no result in $(PROOF_DIR)/pdv_bit16.log)"; exit 1; \
	fi

# Resets that end in test mode, each followed at once by an access at the ports, on the RTL of both
# revisions. The bench starts from a random state.
TEST_MODE_BUILD = $(BUILD)/test_mode
TEST_MODE_TB = tests/test_mode/test_mode_reset_tb.sv
TEST_MODE_FLAGS = --binary --timing --top-module test_mode_reset_tb -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
	-DFUNCTIONAL --build-jobs 4
TEST_MODE_RUN = +verilator+rand+reset+2 +verilator+seed+1

# $(1): RTL folder, $(2): build folder, as one shell command that leaves the verdict of each revision in
# $(2)/<revision>.log
define test_mode_runs
for revision in $(TB_REVISIONS); do \
	mkdir -p $(2)/$$revision; \
	verilator $(TEST_MODE_FLAGS) --Mdir $(2)/$$revision -o Vtest_mode $(1)/revision_$$revision.sv \
		$$(ls $(1)/*_pkg.sv | grep -v /revision_) $$(ls $(1)/*.sv | grep -v -e /revision_ -e _pkg.sv) \
		$(TB_MODELS) $(TEST_MODE_TB) > $(2)/$$revision.build.log 2>&1 \
		|| { tail -30 $(2)/$$revision.build.log; exit 1; }; \
	$(2)/$$revision/Vtest_mode +test=ports +revision=$$revision $(TEST_MODE_RUN) > $(2)/$$revision.log 2>&1; \
	echo "$$revision: $$(sed '/^- .*Verilog \$$finish/,$$d' $(2)/$$revision.log | tail -1)"; \
done
endef

.PHONY: test_mode_reset test_mode_reset_bad test_mode_netlist
test_mode_reset:
	@$(call test_mode_runs,rtl,$(TEST_MODE_BUILD)); \
	passed=$$(for revision in $(TB_REVISIONS); do sed '/^- .*Verilog \$$finish/,$$d' $(TEST_MODE_BUILD)/$$revision.log | tail -1; done \
		| grep -c '^BENCH PASS$$'); \
	echo "test_mode_reset: $$passed passed, $$(( $(words $(TB_REVISIONS)) - passed )) failed"; \
	[ $$passed -eq $(words $(TB_REVISIONS)) ]

# Planted fault: every release register takes the synchronizer's output in test mode and bypasses it in
# the functional mode. The bench must fail on the first beat after each core reset.
TEST_MODE_BAD = $(TEST_MODE_BUILD)/bad
test_mode_reset_bad:
	@rm -rf $(TEST_MODE_BAD) && mkdir -p $(TEST_MODE_BAD) && cp -r rtl $(TEST_MODE_BAD)/rtl
	@perl -0pi -e 's/test_mode \? rst_n_in : \(released & rst_n_in\)/test_mode ? (released & rst_n_in) : rst_n_in/ or die "fault not planted\n"' \
		$(TEST_MODE_BAD)/rtl/reset_stage.sv
	@$(call test_mode_runs,$(TEST_MODE_BAD)/rtl,$(TEST_MODE_BAD)); \
	caught=0; \
	for revision in $(TB_REVISIONS); do \
		grep -q '^BENCH FAIL' $(TEST_MODE_BAD)/$$revision.log \
			&& grep -q 'first beat after the core reset taken on core edge 3' $(TEST_MODE_BAD)/$$revision.log \
			&& caught=$$((caught + 1)); \
	done; \
	echo "selftest: $$caught passed, $$(( $(words $(TB_REVISIONS)) - caught )) failed"; \
	[ $$caught -eq $(words $(TB_REVISIONS)) ]

# The same bench on the netlist that the scan shift check reads: the port run, and a shift through every
# chain from the first edge after both resets end in test mode
test_mode_netlist: scan_netlist
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	@mkdir -p $(TEST_MODE_BUILD)/netlist/$(REVISION)
	@echo "building the test-mode model of $(CHECKS_DIR)/scan/$(REVISION)/netlist.v"
	@verilator $(GATE_SIM_FLAGS) --top-module test_mode_reset_tb --Mdir $(TEST_MODE_BUILD)/netlist/$(REVISION)/obj \
		-o Vtest_mode $(CHECKS_DIR)/cells.v tests/scan/clock_gate_cell.sv $(CHECK_SRAM_MODELS) \
		$(CHECKS_DIR)/scan/$(REVISION)/netlist.v $(TEST_MODE_TB) > $(TEST_MODE_BUILD)/netlist/$(REVISION)/build.log 2>&1 \
		|| { tail -30 $(TEST_MODE_BUILD)/netlist/$(REVISION)/build.log; exit 1; }
	@lengths=$$(awk '{count[$$1]++} END {for (chain in count) printf "+chain%d=%d ", chain, count[chain]}' $(SCAN_CHAINS)); \
	passed=0; \
	for test in ports shift; do \
		log=$(TEST_MODE_BUILD)/netlist/$(REVISION)/$$test.log; \
		$(TEST_MODE_BUILD)/netlist/$(REVISION)/obj/Vtest_mode +test=$$test +revision=$(REVISION) $$lengths \
			$(TEST_MODE_RUN) > $$log 2>&1; \
		verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -1); \
		echo "$(REVISION) netlist, $$test: $$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] && passed=$$((passed + 1)); \
	done; \
	echo "test_mode_netlist: $$passed passed, $$((2 - passed)) failed"; \
	[ $$passed -eq 2 ]
