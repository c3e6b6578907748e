# ECO 2: tiles leave the front end without later input, and a host reset cuts one tile at most
#
# The change is an RTL patch and a testbench patch in eco/eco2/, applied after ECO 1's patches to a copy of
# ECO 1's sources ($(BUILD)/eco2/src, the base revision's) and after the power patches to a copy of the
# low-power sources ($(BUILD)/eco2/lp, the final revision's). The levels that carry it, base_eco1 and
# final_spare, are laid out again from synthesis of these copies. The other levels keep their released
# sources.

ECO2_SRC = $(BUILD)/eco2/src
ECO2_LP_SRC = $(BUILD)/eco2/lp
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2_source

eco2_source: $(ECO2_SRC)/applied $(ECO2_LP_SRC)/applied

$(BUILD)/eco2/src.stamp: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_PATCHES) $(ECO1_PATCHES) $(ECO1_ORIGINALS))

$(BUILD)/eco2/lp.stamp: $(LP_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_PATCHES) $(LP_PATCHES) $(ECO1_PATCHES) $(ECO1_ORIGINALS))

# Copy of folder $(1) with the ECO 2 patches, into $(2). A patch that does not apply cleanly stops the build,
# and no half-patched copy is left behind.
define eco2_copy
	rm -rf $(2) $(2).new
	mkdir -p $(2).new
	cp -r $(1)/rtl $(1)/tb $(1)/model $(2).new/
	for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(2).new < $$patch \
			|| { rm -rf $(2).new; exit 1; }; \
	done
	mv $(2).new $(2)
	ls $(ECO2_PATCHES) > $(2)/applied
endef

$(ECO2_SRC)/applied: $(BUILD)/eco2/src.stamp
	$(call eco2_copy,$(ECO1_SRC),$(ECO2_SRC))

$(ECO2_LP_SRC)/applied: $(BUILD)/eco2/lp.stamp
	$(call eco2_copy,$(LP_SRC),$(ECO2_LP_SRC))

$(BUILD)/base_eco1/1_synth.stamp: $(ECO2_SRC)/applied
$(BUILD)/final_spare/1_synth.stamp: $(ECO2_LP_SRC)/applied

# ECO 2 bench
# The release runs and the three runs of ECO 2 on the patched RTL of both levels. Every run must end with
# BENCH PASS.
ECO2_RUNS = $(TB_RUNS) +test=cut_pdv +test=pause_pdv +test=reset_host_last
TB_ECO2_BUILD = $(BUILD)/tb_eco2

# bench of the RTL in folder $(1), revision $(2), with the testbench $(3), built in $(4)
define eco2_build_bench
	rm -rf $(4)
	mkdir -p $(4)
	verilator $(ECO1_VERILATOR_FLAGS) --Mdir $(4) -o Vpuu_tb $(1)/revision_$(2).sv \
		$$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v -e /revision_ -e _pkg.sv) \
		$(TB_MODELS) $(3) > $(4).build.log 2>&1 \
		|| (tail -30 $(4).build.log; false)
endef

.PHONY: test_eco2 test_eco2-base_eco1 test_eco2-final_spare

test_eco2: test_eco2-base_eco1 test_eco2-final_spare

$(TB_ECO2_BUILD)/base_eco1/Vpuu_tb: $(ECO2_SRC)/applied
	$(call eco2_build_bench,$(ECO2_SRC)/rtl,base,$(ECO2_SRC)/tb/puu_tb.sv,$(@D))

$(TB_ECO2_BUILD)/final_spare/Vpuu_tb: $(ECO2_LP_SRC)/applied
	$(call eco2_build_bench,$(ECO2_LP_SRC)/rtl,final,$(ECO2_LP_SRC)/tb/puu_tb.sv,$(@D))

test_eco2-base_eco1 test_eco2-final_spare: test_eco2-%: $(TB_ECO2_BUILD)/%/Vpuu_tb
	$(call eco1_run_bench,$<,$*,"BENCH PASS",$(ECO2_RUNS),bench)

# The ECO 2 runs must fail on the RTL without the change: all three on the low-power level's RTL, and the
# host reset run on ECO 1's base revision, whose front end has no PDV line to hold a tile. A run passes
# here when it ends with BENCH FAIL.
ECO2_BAD_RUNS_base = +test=reset_host_last
ECO2_BAD_RUNS_final = +test=cut_pdv +test=pause_pdv +test=reset_host_last

.PHONY: test_eco2_bad test_eco2_bad-base test_eco2_bad-final

test_eco2_bad: test_eco2_bad-base test_eco2_bad-final

$(TB_ECO2_BUILD)/unchanged_base/Vpuu_tb: $(ECO2_SRC)/applied
	$(call eco2_build_bench,$(ECO1_SRC)/rtl,base,$(ECO2_SRC)/tb/puu_tb.sv,$(@D))

$(TB_ECO2_BUILD)/unchanged_final/Vpuu_tb: $(ECO2_LP_SRC)/applied
	$(call eco2_build_bench,$(LP_SRC)/rtl,final,$(ECO2_LP_SRC)/tb/puu_tb.sv,$(@D))

test_eco2_bad-base test_eco2_bad-final: test_eco2_bad-%: $(TB_ECO2_BUILD)/unchanged_%/Vpuu_tb
	$(call eco1_run_bench,$<,unchanged_$*,"BENCH FAIL"*,$(ECO2_BAD_RUNS_$*),selftest)
