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
