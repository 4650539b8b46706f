# Scan shift simulation of the routed netlists

SHELL := /bin/bash
BUILD_DIR ?= build
include flow/common/kit.mk

SHIFT := $(BUILD_DIR)/checks/shift
SHIFT_TILE_NETLIST ?= $(BUILD_DIR)/tile/orfs/results/asap7/tile/base/6_final.v
SHIFT_TOP_NETLIST ?= $(BUILD_DIR)/top/orfs/results/asap7/top/base/6_final.v
SHIFT_THREADS ?= 1
SHIFT_RUN = FLOW_HOME=$(FLOW_HOME) SHIFT_THREADS=$(SHIFT_THREADS) tools/shift.sh

.PHONY: shift-sim-tile shift-sim-top shift-selftest

# The netlists are not prerequisites, so that no run starts a layout.
shift-sim-tile:
	mkdir -p $(SHIFT)
	set -o pipefail; $(SHIFT_RUN) $(SHIFT)/tile tile $(SHIFT_TILE_NETLIST) | tee $(SHIFT)/tile.log

shift-sim-top:
	mkdir -p $(SHIFT)
	set -o pipefail; $(SHIFT_RUN) $(SHIFT)/top top $(SHIFT_TOP_NETLIST) $(SHIFT_TILE_NETLIST) | tee $(SHIFT)/top.log

# Three bad inputs, each of which must fail: a tile netlist whose first scan
# input is tied low, one with a scan flop outside every chain, and a
# netlist that is not there.
SHIFT_CUT := $(SHIFT)/selftest

shift-selftest:
	rm -rf $(SHIFT_CUT)
	mkdir -p $(SHIFT_CUT)

	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SHIFT_TILE_NETLIST) > $(SHIFT_CUT)/tied.v
	test $$(grep -c "\.SI(1'b0)" $(SHIFT_CUT)/tied.v) -eq 1
	! $(SHIFT_RUN) $(SHIFT_CUT)/tied tile $(SHIFT_CUT)/tied.v
	grep -qE "^Chain [0-9]+: no lag .*FAIL" $(SHIFT_CUT)/tied/sim.log

	sed "/^endmodule/i SDFHx1_ASAP7_75t_R shift_orphan (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN());" \
	  $(SHIFT_TILE_NETLIST) > $(SHIFT_CUT)/orphan.v
	test $$(grep -c "shift_orphan" $(SHIFT_CUT)/orphan.v) -eq 1
	! $(SHIFT_RUN) $(SHIFT_CUT)/orphan tile $(SHIFT_CUT)/orphan.v
	grep -qE "^Count: .*FAIL" $(SHIFT_CUT)/orphan/sim.log

	! $(SHIFT_RUN) $(SHIFT_CUT)/missing tile $(SHIFT_CUT)/missing.v
	@echo "Self-test: the shift run failed on a tied scan input, an unchained flop and a missing netlist, as it should"
