# The flow's own power estimate of a layout stage, on the activity of a simulation of that stage's netlist.
# It is an estimate for comparing layouts, not the sign-off command's power check.
#
#   make power_estimate REVISION=final_eco1 STAGE=6_final ACTIVITY=workload

STAGE ?= 4_2_repair
ACTIVITY ?= workload

POWER_DIR = $(BUILD)/$(REVISION)/power
POWER_RUN = $(POWER_DIR)/$(STAGE)_$(ACTIVITY)
POWER_DEF = $(BUILD)/$(REVISION)/$(STAGE).def
POWER_NETLIST = $(POWER_DIR)/$(STAGE)_netlist.v

# Every level but the released ones carries ECO 1, so it runs the ECO's testbench and expected tiles
POWER_REVISION = $(firstword $(subst _, ,$(REVISION)))
POWER_ECO = $(filter-out base final,$(REVISION))
POWER_SOURCE = $(if $(POWER_ECO),$(ECO1_SRC),.)
POWER_EXPECTED = tests/cases/$(if $(POWER_ECO),eco1/)workload.$(POWER_REVISION).hex

# Activities
# workload: the testbench's workload run. idle: the same tiles with the ingest stream idle for
# POWER_IDLE_GAP core cycles after each one. The ingest takes a five-step tile in 1,024 cycles, so a tile
# starts every 2,560 cycles, twice the workload's 1,282, and the engines are busy about half the time.
POWER_IDLE_GAP ?= 1536
ifeq ($(ACTIVITY),workload)
POWER_BENCH_TOP = puu_tb
POWER_BENCH_FILES = $(POWER_SOURCE)/rtl/revision_$(POWER_REVISION).sv $(POWER_SOURCE)/tb/puu_tb.sv
POWER_PLUSARGS = +test=workload +period_ns=6.666
else ifeq ($(ACTIVITY),idle)
POWER_BENCH_TOP = idle_tb
POWER_BENCH_FILES = tests/power/idle_tb.sv
POWER_PLUSARGS = +expected=$(POWER_EXPECTED) +gap_cycles=$(POWER_IDLE_GAP) +period_ns=6.666
endif

POWER_SIM_FLAGS = $(subst --build-jobs 8 -j 8,--build-jobs 4 -j 4,$(GATE_SIM_FLAGS)) \
	--trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O1

.PHONY: power_estimate power_inputs

power_estimate: $(POWER_RUN).rpt
	@sed -n '1,/^macro_power_mw/p' $<

power_inputs:
	@case "$(ACTIVITY)" in workload|idle) ;; \
		*) echo "FAIL unknown activity $(ACTIVITY): workload or idle"; exit 1 ;; esac
	@if [ ! -s $(POWER_DEF) ]; then echo "FAIL no layout of stage $(STAGE): $(POWER_DEF) does not exist"; exit 1; fi
	@for file in $(POWER_BENCH_FILES) $(if $(filter idle,$(ACTIVITY)),$(POWER_EXPECTED)); do \
		if [ ! -s $$file ]; then echo "FAIL $$file does not exist (make eco1_source writes the ECO's copy)"; exit 1; fi; \
	done

# The stage's DEF is read as it stands and never named as a prerequisite, so that the estimate never
# starts the flow
$(POWER_NETLIST): power_inputs FORCE
	@mkdir -p $(@D)
	@if [ ! -s $@ ] || [ $(POWER_DEF) -nt $@ ]; then \
		echo "writing the netlist of $(POWER_DEF)"; \
		DEF_FILE=$(POWER_DEF) NETLIST_FILE=$@ $(LAYOUT) flow/power_netlist.tcl > $(POWER_DIR)/$(STAGE)_netlist.log 2>&1 \
			|| { rm -f $@; tail -20 $(POWER_DIR)/$(STAGE)_netlist.log; exit 1; }; \
	fi

# The gate-level model takes about ten minutes to build at this size (135,000 cells)
$(POWER_RUN)/obj/Vpower: $(POWER_NETLIST) $(CHECKS_DIR)/cells.v tests/scan/clock_gate_cell.sv \
		tests/power/power_dump.sv tests/power/power_dump.vlt $(POWER_BENCH_FILES)
	@mkdir -p $(POWER_RUN)
	@echo "building the power model of $(POWER_NETLIST) with $(POWER_BENCH_TOP)"
	@verilator $(POWER_SIM_FLAGS) --top-module power_dump -DPOWER_BENCH=$(POWER_BENCH_TOP) --Mdir $(POWER_RUN)/obj \
		-o Vpower tests/power/power_dump.vlt $(CHECKS_DIR)/cells.v tests/scan/clock_gate_cell.sv $(CHECK_SRAM_MODELS) \
		$(POWER_NETLIST) $(POWER_BENCH_FILES) tests/power/power_dump.sv > $(POWER_RUN)/build.log 2>&1 \
		|| { tail -30 $(POWER_RUN)/build.log; exit 1; }

# The run stops at the end of its steady state. Its SAIF counts from time 0, so the window's length goes in
# as its duration, and each bit's low time follows from it.
# A change of the run's options runs it again
$(POWER_RUN)/options: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_PLUSARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_RUN)/activity.saif: $(POWER_RUN)/obj/Vpower $(POWER_RUN)/options
	@rm -f $@
	@status=0; $< $(POWER_PLUSARGS) +saif=$@ > $(POWER_RUN)/run.log 2>&1 || status=$$?; \
	grep -E '^(idle run|FIGURE|SAIF|POWER RUN)|ERROR' $(POWER_RUN)/run.log | head -30; \
	grep -E 'Verilator: .*walltime' $(POWER_RUN)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER RUN PASS' $(POWER_RUN)/run.log; then \
		tail -5 $(POWER_RUN)/run.log; rm -f $@; exit 1; \
	fi; \
	window=$$(sed -n 's/^SAIF window \([0-9]*\) ps$$/\1/p' $(POWER_RUN)/run.log); \
	if [ -z "$$window" ] || [ ! -s $@ ] || ! head -20 $@ | grep -q '^(TIMESCALE 1ps)$$'; then \
		echo "FAIL no SAIF in ps with its window from the run: $@"; rm -f $@; exit 1; \
	fi; \
	perl -pi -e "BEGIN { \$$window = $$window }" \
		-e 's/^\(DURATION \d+\)/(DURATION $$window)/;' \
		-e 's/\(T0 \d+\) \(T1 (\d+)\)/"(T0 " . ($$window - $$1) . ") (T1 $$1)"/e' $@

$(POWER_RUN).rpt: $(POWER_RUN)/activity.saif flow/power.tcl $(FLOW_SHARED) $(SDC_FUNC)
	@echo "power of $(POWER_DEF) on the $(ACTIVITY) activity"
	@rm -f $@ $(POWER_RUN).tsv
	@BUILD_DIR=$(POWER_RUN) SDC_FILE=$(SDC_FUNC) LAYOUT_THREADS=4 DEF_FILE=$(POWER_DEF) POWER_STAGE=$(STAGE) \
		POWER_ACTIVITY=$(ACTIVITY) SAIF_FILE=$< SAIF_SCOPE=power_dump/bench/dut REPORT_FILE=$@ \
		TABLE_FILE=$(POWER_RUN).tsv openroad -threads 4 -no_splash -exit flow/power.tcl > $(POWER_RUN)/power.log 2>&1; \
	status=$$?; \
	grep -E '^annotated from the SAIF' $(POWER_RUN)/power.log; \
	if [ $$status -ne 0 ] || [ ! -s $@ ] || [ ! -s $(POWER_RUN).tsv ]; then \
		tail -5 $(POWER_RUN)/power.log; rm -f $@ $(POWER_RUN).tsv; exit 1; \
	fi
