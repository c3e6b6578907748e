# Low-power implementation of the final revision with ECO 1 (REVISION=final_lp)
#
# Its sources are ECO 1's patched copy with the power patches of lowpower/ applied after ECO 1's, in a copy
# of their own under $(BUILD)/lp/src. The released RTL, ECO 1's patches and the ECO 1 testbench stay as they
# are, and the level is tested with that testbench.

LP_SRC = $(BUILD)/lp/src
LP_PATCHES = $(sort $(wildcard lowpower/*.patch))

.PHONY: lp_source

lp_source: $(LP_SRC)/applied

$(BUILD)/lp/src.stamp: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(LP_PATCHES) $(ECO1_PATCHES) $(ECO1_ORIGINALS))

# A patch that does not apply cleanly stops the build, and no half-patched copy is left behind
$(LP_SRC)/applied: $(BUILD)/lp/src.stamp
	rm -rf $(LP_SRC) $(LP_SRC).new
	mkdir -p $(LP_SRC).new
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(LP_SRC).new/
	for patch in $(LP_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(LP_SRC).new < $$patch \
			|| { rm -rf $(LP_SRC).new; exit 1; }; \
	done
	mv $(LP_SRC).new $(LP_SRC)
	ls $(LP_PATCHES) > $@

$(BUILD)/final_lp/1_synth.stamp: $(LP_SRC)/applied

# The ECO 1 testbench on the low-power RTL
# The same runs and verdicts as make test_eco1, with the ECO's expected tiles
TB_LP_BUILD = $(BUILD)/tb_lp

.PHONY: test_lp

test_lp: $(TB_LP_BUILD)/Vpuu_tb
	$(call eco1_run_bench,$<,final_lp,"BENCH PASS",$(TB_RUNS),bench)

$(TB_LP_BUILD)/Vpuu_tb: $(LP_SRC)/applied
	$(call eco1_build_bench,$(LP_SRC)/rtl,final,$(@D))

# Picture of the level with its clock gates in red
.PHONY: gates_picture

gates_picture: $(BUILD)/final_lp/gates.png

$(BUILD)/final_lp/gates.png: $(BUILD)/final_lp/6_final.def flow/gates_picture.py flow/eco_picture.py
	python3 flow/gates_picture.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
