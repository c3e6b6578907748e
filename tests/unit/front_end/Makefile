# Unit test of the front end (make -C tests/unit/front_end, REVISION=final for the PDV quality)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/front_end
PDK_ROOT ?= /opt/pdk
RTL := $(ROOT)/rtl
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PYTHON ?= python3

VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
          -DFUNCTIONAL

REVISION ?= base
UNITS := reset_stage.sv ingest.sv sample_gearbox.sv phase_lane.sv lane_sum.sv cordic.sv pdv_quality.sv quality.sv front_end.sv \
         clock_gate.sv
SOURCES := $(addprefix $(RTL)/,$(UNITS)) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

# The lane count is a package constant, so each count gets its own package copy and build
LANE_COUNTS := 8 5 3 2
SEEDS := 1 2 3
# valid and ready percentages of the input and output handshakes
HANDSHAKES := 100,100 70,55 95,30

.PHONY: all build clean

all: build
	@mkdir -p $(BUILD)/logs
	@failed=0; \
	for seed in $(SEEDS); do \
	  $(PYTHON) front_end_cases.py --out $(BUILD)/cases_$(REVISION)_lanes8 --seed $$seed \
	    --revision $(REVISION) > /dev/null || exit 1; \
	done; \
	for lanes in $(LANE_COUNTS); do \
	  $(PYTHON) front_end_cases.py --out $(BUILD)/cases_$(REVISION)_lanes$$lanes --seed 1 --lanes $$lanes \
	    --revision $(REVISION) > /dev/null || exit 1; \
	done; \
	for lanes in $(LANE_COUNTS); do \
	  seeds=1; [ $$lanes = 8 ] && seeds="$(SEEDS)"; \
	  for seed in $$seeds; do for handshake in $(HANDSHAKES); do for stream in main throughput; do \
	    valid=$${handshake%,*}; ready=$${handshake#*,}; \
	    [ $$stream = throughput ] && [ $$handshake != 100,100 ] && continue; \
	    log=$(BUILD)/logs/$(REVISION)_lanes$${lanes}_$${stream}_seed$${seed}_v$${valid}_r$${ready}.log; \
	    $(BUILD)/$(REVISION)_lanes$$lanes/tb +data=$(BUILD)/cases_$(REVISION)_lanes$$lanes/$${stream}_seed$$seed \
	      +seed=$$seed +valid_percent=$$valid +ready_percent=$$ready > $$log 2>&1; \
	    if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "pass $$log"; else echo "FAIL $$log"; failed=1; fi; \
	  done; done; done; \
	done; \
	if [ $$failed = 0 ]; then echo "front-end unit tests passed ($(REVISION))"; else exit 1; fi

build: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/$(REVISION)_lanes$(lanes)/tb)

$(BUILD)/$(REVISION)_lanes%/tb: tb_front_end.sv $(SOURCES) $(RTL)/puu_pkg.sv $(RTL)/revision_$(REVISION).sv
	@mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $(RTL)/puu_pkg.sv > $(@D)/puu_pkg.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_front_end -Mdir $(@D) -o tb $(@D)/puu_pkg.sv \
	  $(RTL)/revision_$(REVISION).sv $(SOURCES) tb_front_end.sv > $(@D).build.log 2>&1 \
	  || { tail -n 30 $(@D).build.log; exit 1; }

clean:
	rm -rf $(BUILD)/$(REVISION)_lanes* $(BUILD)/cases_$(REVISION)_lanes* $(BUILD)/logs
