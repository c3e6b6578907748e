# ECO 1: the quality field in the output pixel word
#
# The released RTL, testbench and model stay as they are. The ECO's changes are patches in eco/eco1/, applied
# in name order to a copy under $(BUILD)/eco1/src, and the ECO levels (REVISION=base_eco1, final_eco1) build
# from that copy.

ECO1_SRC = $(BUILD)/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_ORIGINALS = $(wildcard rtl/*.sv) tb/puu_tb.sv model/puu_model.py tests/gen_cases.py

.PHONY: eco1_source

eco1_source: $(ECO1_SRC)/applied

$(BUILD)/eco1/src.stamp: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO1_ORIGINALS))

# A patch that does not apply cleanly stops the build, and no half-patched copy is left behind.
$(ECO1_SRC)/applied: $(BUILD)/eco1/src.stamp
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new/tests
	cp -r rtl tb model $(ECO1_SRC).new/
	cp tests/gen_cases.py $(ECO1_SRC).new/tests/
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO1_SRC).new < $$patch \
			|| { rm -rf $(ECO1_SRC).new; exit 1; }; \
	done
	mv $(ECO1_SRC).new $(ECO1_SRC)
	ls $(ECO1_PATCHES) > $@

# The ECO levels synthesize the patched copy
$(BUILD)/base_eco1/1_synth.stamp $(BUILD)/final_eco1/1_synth.stamp: $(ECO1_SRC)/applied

# Expected tiles of the ECO levels
# The patched generator writes them into tests/cases/eco1/. Its stimulus goes to a scratch folder and must
# equal the released tests/cases/*.in.hex, which the ECO bench still reads.
ECO1_CASES = tests/cases/eco1
ECO1_GENERATE = python3 $(ECO1_SRC)/tests/gen_cases.py
ECO1_CHECK = $(BUILD)/eco1/cases_check

# Shell function: every file matching $3 in folder $1 (written now) or $2 (committed) must be in both and equal
ECO1_COMPARE = passed=0; failed=0; \
	compare() { \
		for name in $$( (cd $$1 && ls $$3; cd $(CURDIR)/$$2 && ls $$3) 2>/dev/null | sort -u); do \
			if cmp -s $$1/$$name $$2/$$name; then passed=$$((passed + 1)); \
			else echo "FAIL $$2/$$name: missing, or not what the patched generator writes"; failed=$$((failed + 1)); fi; \
		done; \
	}

.PHONY: eco1_cases eco1_cases_check

eco1_cases: $(ECO1_SRC)/applied
	rm -rf $(BUILD)/eco1/stimulus $(ECO1_CASES)
	$(ECO1_GENERATE) --out $(ECO1_CASES) --stimulus $(BUILD)/eco1/stimulus
	@$(ECO1_COMPARE); compare $(BUILD)/eco1/stimulus tests/cases '*.in.hex'; \
		echo "eco1 stimulus: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# CI: the committed expected tiles are what the patched model writes, and its stimulus is the release's
eco1_cases_check: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_CHECK)
	@$(ECO1_GENERATE) --out $(ECO1_CHECK)/expected --stimulus $(ECO1_CHECK)/stimulus > $(ECO1_CHECK).log 2>&1 \
		|| { tail -20 $(ECO1_CHECK).log; exit 1; }
	@$(ECO1_COMPARE); \
		compare $(ECO1_CHECK)/expected $(ECO1_CASES) '*.hex'; \
		compare $(ECO1_CHECK)/stimulus tests/cases '*.in.hex'; \
		echo "eco1 cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ECO bench on the patched RTL
# The same runs as the release bench (TB_RUNS), with the patched testbench and the ECO's expected tiles.
# Every run must end with BENCH PASS.
TB_ECO1_BUILD = $(BUILD)/tb_eco1
ECO1_VERILATOR_FLAGS = $(subst --build-jobs 8,--build-jobs 4,$(VERILATOR_FLAGS))

# bench of the RTL in folder $(1), revision $(2), built in $(3)
define eco1_build_bench
	rm -rf $(3)
	mkdir -p $(3)
	verilator $(ECO1_VERILATOR_FLAGS) --Mdir $(3) -o Vpuu_tb $(1)/revision_$(2).sv \
		$$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v -e /revision_ -e _pkg.sv) \
		$(TB_MODELS) $(ECO1_SRC)/tb/puu_tb.sv > $(3).build.log 2>&1 \
		|| (tail -30 $(3).build.log; false)
endef

# Runs $(4) of bench $(1) under the name $(2), logs beside the bench. A run counts as passed when its
# verdict matches $(3), and the tally is printed as "$(5) $(2)".
define eco1_run_bench
	@status=0; passed=0; failed=0; \
	for run in $(4); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(dir $(1))$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		$(1) $$args +period_ns=6.666 > $$log 2>&1; \
		verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -1); \
		field=$$(grep '^quality field:' $$log | tail -1); \
		echo "$(2): $$args: $$verdict ($$field)"; \
		case "$$verdict" in $(3)) passed=$$((passed + 1)) ;; *) status=1; failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$(5) $(2): $$passed passed, $$failed failed"; \
	exit $$status
endef

ECO1_BENCHES = $(addprefix $(TB_ECO1_BUILD)/,$(addsuffix /Vpuu_tb,$(TB_REVISIONS)))

.PHONY: test_eco1 $(addprefix test_eco1-,$(TB_REVISIONS))

test_eco1: $(addprefix test_eco1-,$(TB_REVISIONS))

$(ECO1_BENCHES): $(TB_ECO1_BUILD)/%/Vpuu_tb: $(ECO1_SRC)/applied
	$(call eco1_build_bench,$(ECO1_SRC)/rtl,$*,$(@D))

$(addprefix test_eco1-,$(TB_REVISIONS)): test_eco1-%: $(TB_ECO1_BUILD)/%/Vpuu_tb
	$(call eco1_run_bench,$<,$*_eco1,"BENCH PASS",$(TB_RUNS),bench)

# The ECO bench must fail on RTL without the field
# It runs on the release 1.0 RTL, where every run has reached pixels, and on two faults planted in copies
# of the patched RTL. key_low takes K[6:0] for K[7:1]. flag_kept leaves the key of a flagged pixel in its
# word, which the workload cannot show because it flags no pixel. A run passes here when it ends with
# BENCH FAIL.
ECO1_PLANTED = $(BUILD)/eco1/planted
ECO1_FAULT_key_low = s/quality\[16 \* lane + 9 +: 7\]/quality[16 * lane + 8 +: 7]/
ECO1_FAULT_flag_kept = s/flagged ? 7.d0 : //
ECO1_FLAGGED_RUNS = $(filter-out +test=workload,$(TB_RUNS))

ECO1_BAD_COPIES = $(foreach revision,$(TB_REVISIONS),release_$(revision) key_low_$(revision) flag_kept_$(revision))

.PHONY: test_eco1_bad $(addprefix test_eco1_bad-,$(ECO1_BAD_COPIES))

test_eco1_bad: $(addprefix test_eco1_bad-,$(ECO1_BAD_COPIES))

$(addprefix test_eco1_bad-,$(ECO1_BAD_COPIES)): test_eco1_bad-%: $(TB_ECO1_BUILD)/%/Vpuu_tb
	$(call eco1_run_bench,$<,$*,"BENCH FAIL"*,$(if $(filter flag_kept_%,$*),$(ECO1_FLAGGED_RUNS),$(TB_RUNS)),selftest)

$(TB_ECO1_BUILD)/release_%/Vpuu_tb: $(ECO1_SRC)/applied $(wildcard rtl/*.sv)
	$(call eco1_build_bench,rtl,$*,$(@D))

$(TB_ECO1_BUILD)/key_low_%/Vpuu_tb: $(ECO1_PLANTED)/key_low/planted.diff
	$(call eco1_build_bench,$(ECO1_PLANTED)/key_low/rtl,$*,$(@D))

$(TB_ECO1_BUILD)/flag_kept_%/Vpuu_tb: $(ECO1_PLANTED)/flag_kept/planted.diff
	$(call eco1_build_bench,$(ECO1_PLANTED)/flag_kept/rtl,$*,$(@D))

$(ECO1_PLANTED)/%/planted.diff: $(ECO1_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO1_SRC)/rtl $(@D)/
	sed -i '$(ECO1_FAULT_$*)' $(@D)/rtl/unwrap_engine.sv
	@if diff $(ECO1_SRC)/rtl/unwrap_engine.sv $(@D)/rtl/unwrap_engine.sv > $@; then \
		rm $@; echo "fault $* not planted: its text is not in the patched unwrap_engine.sv"; exit 1; \
	fi

# ECO stages of a level, REVISION=base_eco1 or final_eco1
ifneq ($(ECO_OF),)
RELEASED_DIR = $(BUILD)/$(ECO_OF)
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco

eco: $(STAGE_DIR)/6_final.gds

# The released layout is made by its own revision's flow, which a change of the released sources remakes
$(RELEASED_DIR)/6_final.odb $(RELEASED_DIR)/6_final.v $(RELEASED_DIR)/1_synth.v: FORCE
	$(MAKE) --no-print-directory gds REVISION=$(ECO_OF)

# Cones of the changed registers, from the patched RTL's synthesis
$(STAGE_DIR)/eco/cones.stamp: $(STAGE_DIR)/1_synth.v $(RELEASED_DIR)/6_final.v $(RELEASED_DIR)/1_synth.v FORCE
	$(call content_stamp,$(STAGE_DIR)/1_synth.v $(RELEASED_DIR)/6_final.v $(RELEASED_DIR)/1_synth.v \
		flow/eco_cones.py flow/eco1_registers.txt)

$(STAGE_DIR)/eco/cones.tcl: $(STAGE_DIR)/eco/cones.stamp
	python3 flow/eco_cones.py --synth $(STAGE_DIR)/1_synth.v --released $(RELEASED_DIR)/6_final.v \
		--old-synth $(RELEASED_DIR)/1_synth.v --registers flow/eco1_registers.txt --liberty $(ECO_LIBERTY) \
		--prefix eco1 --out $@ --report $(STAGE_DIR)/eco/cones.txt

stage_input_eco_1_patch = $(STAGE_DIR)/eco/cones.tcl $(RELEASED_DIR)/6_final.odb $(RELEASED_DIR)/scan_chains.txt \
	flow/eco_settings.tcl
stage_input_eco_2_route = $(STAGE_DIR)/eco_1_patch.odb flow/eco_settings.tcl $(ECO_SETTINGS)
stage_input_eco_3_final = $(STAGE_DIR)/eco_2_route.odb

$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.v: $(STAGE_DIR)/eco_3_final.odb ;
endif

# Picture of an ECO level, with the cells that the released layout does not have in red
ifneq ($(ECO_OF),)
.PHONY: eco_picture

eco_picture: $(STAGE_DIR)/eco_cells.png

$(STAGE_DIR)/eco_cells.png: $(STAGE_DIR)/6_final.def $(RELEASED_DIR)/6_final.def flow/eco_picture.py
	python3 flow/eco_picture.py $< $(RELEASED_DIR)/6_final.def $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
endif
