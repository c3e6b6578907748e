# Unit test of the unwrap engine (make -C tests/unit/engine)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/engine
PDK_ROOT ?= /opt/pdk
RTL := $(ROOT)/rtl
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3

VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL

UNITS := unwrap_engine.sv bucket_heads.sv push_queue.sv visited_flags.sv clock_gate.sv sram_256x64.sv sram_256x48.sv
SOURCES := $(addprefix $(RTL)/,$(UNITS)) $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
           $(SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

# Seed 0 is the listed set of tiles, the others draw the same kinds of tile afresh
SEEDS := 0 1 2 3 4 5

.PHONY: all clean

all: $(BUILD)/tb
	@mkdir -p $(BUILD)/logs
	@failed=0; \
	for seed in $(SEEDS); do \
	  cases=$(BUILD)/cases_seed$$seed; \
	  if [ $$seed = 0 ]; then $(PYTHON) make_engine_cases.py $$cases > /dev/null || exit 1; \
	  else $(PYTHON) make_engine_cases.py $$cases $$seed > /dev/null || exit 1; fi; \
	  log=$(BUILD)/logs/seed$$seed.log; \
	  $(BUILD)/tb +cases=$$cases +verilator+seed+$$((seed + 1)) +verilator+rand+reset+2 > $$log 2>&1; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "pass $$log"; else echo "FAIL $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "engine unit tests passed"; else exit 1; fi

$(BUILD)/tb: tb_unwrap_engine.sv $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_unwrap_engine -Mdir $(BUILD)/obj_dir -o ../tb $(SOURCES) \
	  tb_unwrap_engine.sv > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/tb $(BUILD)/cases_seed* $(BUILD)/logs
