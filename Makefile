# Yarmouth-PUU build
#
#   make test        testbench on the RTL (both revisions)
#   make synth       synthesis of the base revision
#   make place       floorplan, power grid and placement
#   make checks      four-state, floorplan and scan shift checks
#   make equiv       the flow's last netlist proved equal to the RTL
#   make views       hand-off views of the routed revision (GDS, netlists, SDC, SPEF, LEF, Liberty)
#   make signoff     every level from a clean checkout, then the sign-off command

REVISION ?= base
BUILD ?= build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: all test synth place signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/signoff.mk
include tests/tests.mk
include tools/checks.mk
include tools/equiv.mk
include eco/eco.mk
include flow/power.mk
include lowpower/lowpower.mk
include eco/eco2.mk
include tests/eco2_data/eco2_data.mk
include flow/spares.mk
include tests/spares/spares.mk

clean:
	rm -rf $(BUILD)/$(REVISION)
