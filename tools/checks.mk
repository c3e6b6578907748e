# Project checks outside sign-off: four-state reset run, floorplan and scan targets, scan shift
# Each *_bad target plants a fault in a copy and passes only when its check catches the fault.

CHECKS_DIR = $(BUILD)/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
CHECK_SRAM_MODELS = $(filter %_bm_bist.v,$(CHECK_MODELS))
CHECK_CELL_LIB = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SIMULATOR = poppy sim --threads 4
XCHECK_SEED ?= 1
# The shift runs on the routed netlist once there is one, else on the placed design
SCAN_DEF ?= $(firstword $(wildcard $(BUILD)/$(REVISION)/6_final.def) $(BUILD)/$(REVISION)/3_place.def)
SCAN_CHAINS = $(BUILD)/$(REVISION)/scan_chains.txt
GATE_SIM_FLAGS = --binary --timing --x-initial unique --x-assign unique -DFUNCTIONAL \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --build-jobs 8 -j 8

.PHONY: checks checks_bad xcheck xcheck_bad xcheck_netlist xcheck_netlist_bad floorplan_check floorplan_check_bad scan_check scan_check_bad

checks: xcheck xcheck_netlist floorplan_check scan_check $(if $(filter final_spare,$(REVISION)),spares_check)

checks_bad: xcheck_bad xcheck_netlist_bad floorplan_check_bad scan_check_bad \
	$(if $(filter final_spare,$(REVISION)),spares_check_bad)

# Four-state run of the RTL from an unknown start, as one shell command
# $(1): folder, $(2): RTL folder
define xcheck_script
mkdir -p $(1); \
for file in $(RTL_FILES); do echo $(2)/$${file##*rtl/}; done > $(1)/files.f; \
for file in $(CHECK_MODELS) tests/xcheck/puu_xcheck.sv; do echo $$file; done >> $(1)/files.f; \
status=0; $(SIMULATOR) -DFUNCTIONAL -f $(1)/files.f --top puu_xcheck --seed $(XCHECK_SEED) \
	> $(1)/run.log 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL) |: (s|m)_axis_t' $(1)/run.log | head -20; \
tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log | tail -1); \
if [ -z "$$tally" ]; then tail -20 $(1)/run.log; echo "0 passed, 1 failed"; exit 1; fi; \
echo "$$tally"; exit $$status
endef

# Each level runs its own patched copy of the RTL
XCHECK_SOURCE = $(or $(XCHECK_SOURCE_$(REVISION)),.)
XCHECK_SOURCE_final_eco1 = $(ECO1_SRC)
XCHECK_SOURCE_final_lp = $(LP_SRC)
XCHECK_SOURCE_base_eco1 = $(ECO2_SRC)
XCHECK_SOURCE_final_spare = $(ECO2_LP_SRC)
XCHECK_RTL = $(XCHECK_SOURCE)/rtl

xcheck: $(if $(XCHECK_SOURCE_$(REVISION)),$(XCHECK_SOURCE)/applied)
	@$(call xcheck_script,$(CHECKS_DIR)/xcheck/$(REVISION),$(XCHECK_RTL))

# The same four-state run on the routed netlist, whose clock gates from synthesis have no reset term: every
# register must still leave the reset known, through its clear alone
XCHECK_NETLIST = $(BUILD)/$(REVISION)/6_final.v

xcheck_netlist:
	@dir=$(CHECKS_DIR)/xcheck_netlist/$(REVISION); mkdir -p $$dir; \
	if [ ! -s $(XCHECK_NETLIST) ]; then echo "FAIL no routed netlist $(XCHECK_NETLIST)"; echo "0 passed, 1 failed"; exit 1; fi; \
	for file in $(XCHECK_NETLIST) $(CHECK_MODELS) tests/xcheck/puu_xcheck.sv; do echo $$file; done > $$dir/files.f; \
	status=0; $(SIMULATOR) -DFUNCTIONAL -f $$dir/files.f --top puu_xcheck --seed $(XCHECK_SEED) > $$dir/run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $$dir/run.log | head -20; \
	tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log | tail -1); \
	if [ -z "$$tally" ]; then tail -20 $$dir/run.log; echo "0 passed, 1 failed"; exit 1; fi; \
	echo "$$tally"; exit $$status

# Planted fault in a copy of the netlist: the m_axis_tvalid register's clear is tied off
xcheck_netlist_bad:
	@dir=$(CHECKS_DIR)/xcheck_netlist_bad/$(REVISION); rm -rf $$dir; mkdir -p $$dir; \
	perl -0pe 's/(u_host_stream\.m_axis_tvalid\S*\s+\([^;]*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/ or die "fault not planted\n"' \
		$(XCHECK_NETLIST) > $$dir/6_final.v || exit 1; \
	if $(MAKE) --no-print-directory xcheck_netlist XCHECK_NETLIST=$$dir/6_final.v CHECKS_DIR=$$dir > $$dir/check.log 2>&1; then \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	elif grep -q '^FAIL m_axis_tvalid' $$dir/check.log; then \
		echo "selftest: 1 passed, 0 failed"; \
	else \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	fi

# Planted fault: m_axis_tvalid loses its reset
XCHECK_BAD = $(CHECKS_DIR)/xcheck_bad/$(REVISION)
xcheck_bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/rtl
	@perl -0pi -e 's/(if \(!rst_n\) begin\s*)m_axis_tvalid <= 1.b0;\s*/$$1/ or die "fault not planted\n"' \
		$(XCHECK_BAD)/rtl/host_stream.sv
	@if ( $(call xcheck_script,$(XCHECK_BAD),$(XCHECK_BAD)/rtl) ); then \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	elif grep -q '^FAIL m_axis_tvalid' $(XCHECK_BAD)/run.log; then \
		echo "selftest: 1 passed, 0 failed"; \
	else \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	fi

# Floorplan and scan targets on the placed design
# Once routed, the keep-out, pins, macros and layers are read again from the routed design
ROUTED_ITEMS = keep-out cells,keep-out wires,pin sides,macros placed,macro rows,routing layers
# An ECO level has no placement of its own: the released placement stands, with the ECO's cells added. Its
# routed layout is checked for every item but utilization, which the specification sets for the netlist
# that enters placement, and that is the released revision's.
ECO_FLOORPLAN_ITEMS = $(ROUTED_ITEMS),keep-out blockage,pin sides,scan chain domains,scan chain stitching
# The spare-cell level's placed design is the one with its spares
PLACED_DEF = $(BUILD)/$(REVISION)/$(if $(filter final_spare,$(REVISION)),4_0_spares,3_place).def

floorplan_check:
	@status=0; \
	if [ -n "$(ECO_OF)" ]; then \
		echo "utilization: not checked on an ECO level, whose placement is the released $(ECO_OF) revision's"; \
		python3 tests/floorplan/check_floorplan.py --revision $(REVISION) --build $(BUILD) \
			--def $(BUILD)/$(REVISION)/6_final.def --only "$(ECO_FLOORPLAN_ITEMS)"; \
		exit $$?; \
	fi; \
	python3 tests/floorplan/check_floorplan.py --revision $(REVISION) --build $(BUILD) --def $(PLACED_DEF) || status=1; \
	if [ -f $(BUILD)/$(REVISION)/6_final.def ]; then \
		python3 tests/floorplan/check_floorplan.py --revision $(REVISION) --build $(BUILD) \
			--def $(BUILD)/$(REVISION)/6_final.def --only "$(ROUTED_ITEMS)" || status=1; \
	else \
		echo "not routed yet: the keep-out's signal wires are read on the placed design only"; \
	fi; \
	exit $$status

# Planted faults: an ingest pin on the east edge, a cell and a wire in the keep-out, a macro turned over,
# and no chain listing
floorplan_check_bad:
	@mkdir -p $(CHECKS_DIR)/floorplan_bad/$(REVISION)
	@python3 tests/floorplan/plant_faults.py $(BUILD)/$(REVISION)/3_place.def \
		$(CHECKS_DIR)/floorplan_bad/$(REVISION)/3_place.def
	@rm -f $(CHECKS_DIR)/floorplan_bad/$(REVISION)/scan_chains.txt
	@python3 tests/floorplan/check_floorplan.py --revision $(REVISION) --build $(CHECKS_DIR)/floorplan_bad \
		| tee $(CHECKS_DIR)/floorplan_bad/$(REVISION)/check.log; \
	caught=0; \
	for item in "keep-out cells" "keep-out wires" "pin sides" "macro rows" "routing layers" "scan chain domains"; do \
		grep -q "^FAIL $$item:" $(CHECKS_DIR)/floorplan_bad/$(REVISION)/check.log && caught=$$((caught + 1)) \
			|| echo "missed: $$item"; \
	done; \
	echo "selftest: $$caught passed, $$((6 - caught)) failed"; [ $$caught -eq 6 ]

# Scan shift through every chain of a netlist written from the placed design. The layout's files are read
# as they stand and never named as prerequisites, so that a check never starts the flow.
$(CHECKS_DIR)/cells.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@" \
		> $(CHECKS_DIR)/cells.log 2>&1 || { tail -20 $(CHECKS_DIR)/cells.log; exit 1; }

# $(1): folder, $(2): netlist
define scan_build
	@mkdir -p $(1)
	@if [ ! -x $(1)/obj/Vscan ] || [ $(2) -nt $(1)/obj/Vscan ] || [ tests/scan/scan_shift_tb.sv -nt $(1)/obj/Vscan ] \
			|| [ tests/scan/clock_gate_cell.sv -nt $(1)/obj/Vscan ] || [ $(CHECKS_DIR)/cells.v -nt $(1)/obj/Vscan ]; then \
		echo "building the scan shift model of $(2)"; \
		verilator $(GATE_SIM_FLAGS) --top-module scan_shift_tb --Mdir $(1)/obj -o Vscan \
			$(CHECKS_DIR)/cells.v tests/scan/clock_gate_cell.sv $(CHECK_SRAM_MODELS) $(2) \
			tests/scan/scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	fi
endef

# Shift run as one shell command
# $(1): folder holding the model
define scan_script
lengths=$$(awk '{count[$$1]++} END {for (chain in count) printf "+chain%d=%d ", chain, count[chain]}' $(SCAN_CHAINS)); \
status=0; $(1)/obj/Vscan $$lengths +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL) ' $(1)/run.log; \
tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log | tail -1); \
if [ -z "$$tally" ]; then tail -20 $(1)/run.log; echo "0 passed, 1 failed"; exit 1; fi; \
echo "$$tally"; exit $$status
endef

.PHONY: scan_inputs scan_netlist
scan_inputs:
	@for file in $(SCAN_DEF) $(SCAN_CHAINS); do \
		if [ ! -s $$file ]; then \
			echo "FAIL chains not stitched or not placed: $$file does not exist"; echo "0 passed, 1 failed"; exit 1; \
		fi; \
	done

scan_netlist: scan_inputs
	@mkdir -p $(CHECKS_DIR)/scan/$(REVISION)
	@if [ ! -s $(CHECKS_DIR)/scan/$(REVISION)/netlist.v ] || [ $(SCAN_DEF) -nt $(CHECKS_DIR)/scan/$(REVISION)/netlist.v ]; then \
		echo "writing the netlist of $(SCAN_DEF)"; \
		DEF_FILE=$(SCAN_DEF) NETLIST_FILE=$(CHECKS_DIR)/scan/$(REVISION)/netlist.v $(LAYOUT) tests/scan/write_netlist.tcl \
			> $(CHECKS_DIR)/scan/$(REVISION)/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/$(REVISION)/netlist.log; exit 1; }; \
	fi

scan_check: scan_netlist $(CHECKS_DIR)/cells.v
	@echo "scan shift through the chains of $(SCAN_DEF)"
	$(call scan_build,$(CHECKS_DIR)/scan/$(REVISION),$(CHECKS_DIR)/scan/$(REVISION)/netlist.v)
	@$(call scan_script,$(CHECKS_DIR)/scan/$(REVISION))

# Planted fault: one flop of chain 3 takes a constant instead of its neighbour
SCAN_BAD = $(CHECKS_DIR)/scan_bad/$(REVISION)
scan_check_bad: scan_netlist $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_BAD)
	@python3 tests/scan/break_chain.py $(CHECKS_DIR)/scan/$(REVISION)/netlist.v $(SCAN_CHAINS) \
		$(SCAN_BAD)/netlist.new --chain 3 --position 100
	@cmp -s $(SCAN_BAD)/netlist.new $(SCAN_BAD)/netlist.v && rm $(SCAN_BAD)/netlist.new \
		|| mv $(SCAN_BAD)/netlist.new $(SCAN_BAD)/netlist.v
	$(call scan_build,$(SCAN_BAD),$(SCAN_BAD)/netlist.v)
	@if ( $(call scan_script,$(SCAN_BAD)) ); then \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	elif grep -q '^FAIL chain 3:' $(SCAN_BAD)/run.log && [ $$(grep -c '^PASS chain' $(SCAN_BAD)/run.log) -eq 7 ]; then \
		echo "selftest: 1 passed, 0 failed"; \
	else \
		echo "selftest: 0 passed, 1 failed"; exit 1; \
	fi
