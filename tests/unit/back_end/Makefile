# Unit tests of dispatch and the output path (make -C tests/unit/back_end)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/back_end
PDK_ROOT ?= /opt/pdk
RTL := $(ROOT)/rtl
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL

FIFO_SOURCES := $(RTL)/async_fifo.sv $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv $(RTL)/clock_gate.sv \
                $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v
BACK_END_SOURCES := $(RTL)/output_mux.sv $(RTL)/host_stream.sv $(FIFO_SOURCES)
DISPATCH_SOURCES := $(RTL)/tile_dispatch.sv

FIFO_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
BACK_END_TESTS := random ready_after_valid backpressure core_reset host_reset resets
BACK_END_SEEDS := 1 2 3 4
DISPATCH_TESTS := random ties masked
DISPATCH_SEEDS := 1 2 3

.PHONY: all build clean

all: build
	@mkdir -p $(BUILD)/logs
	@failed=0; \
	for seed in $(FIFO_SEEDS); do \
	  log=$(BUILD)/logs/async_fifo_seed$$seed.log; \
	  $(BUILD)/tb_async_fifo/tb +seed=$$seed > $$log 2>&1; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || { echo "FAIL $$log"; failed=1; }; \
	done; \
	for test in $(BACK_END_TESTS); do for seed in $(BACK_END_SEEDS); do \
	  log=$(BUILD)/logs/back_end_$${test}_seed$$seed.log; \
	  $(BUILD)/tb_back_end/tb +test=$$test +seed=$$seed > $$log 2>&1; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || { echo "FAIL $$log"; failed=1; }; \
	done; done; \
	for test in $(DISPATCH_TESTS); do for seed in $(DISPATCH_SEEDS); do \
	  log=$(BUILD)/logs/tile_dispatch_$${test}_seed$$seed.log; \
	  $(BUILD)/tb_tile_dispatch/tb +test=$$test +seed=$$seed > $$log 2>&1; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || { echo "FAIL $$log"; failed=1; }; \
	done; done; \
	if [ $$failed = 0 ]; then echo "back-end unit tests passed"; else exit 1; fi

build: $(BUILD)/tb_async_fifo/tb $(BUILD)/tb_back_end/tb $(BUILD)/tb_tile_dispatch/tb

$(BUILD)/tb_async_fifo/tb: tb_async_fifo.sv $(FIFO_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module tb_async_fifo -Mdir $(@D) -o tb $^ > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; exit 1; }

$(BUILD)/tb_back_end/tb: tb_back_end.sv $(BACK_END_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module tb_back_end -Mdir $(@D) -o tb $^ > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; exit 1; }

$(BUILD)/tb_tile_dispatch/tb: tb_tile_dispatch.sv $(DISPATCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module tb_tile_dispatch -Mdir $(@D) -o tb $^ > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; exit 1; }

clean:
	rm -rf $(BUILD)/tb_async_fifo $(BUILD)/tb_back_end $(BUILD)/tb_tile_dispatch $(BUILD)/logs
