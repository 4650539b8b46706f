# Power of every bench run against the virus run, on the routed tile, the routed top and the whole block

SHELL := /bin/bash
BUILD_DIR ?= build
include flow/common/kit.mk

POWER := $(BUILD_DIR)/power
POWER_RESULTS ?= $(BUILD_DIR)/tile/orfs/results/asap7/tile/base
POWER_NETLIST ?= $(POWER_RESULTS)/6_final.v
POWER_SPEF ?= $(POWER_RESULTS)/6_final.spef
POWER_SDC ?= constraints/carvel_tile/func.sdc
POWER_JOBS ?= 4

# Bench runs, one plusargs entry a line. Left empty, each script takes the
# released list of its design.
POWER_RUNS ?=

# Simulation uses Verilator, as the sign-off bench check does.
POWER_ENV = FLOW_HOME=$(FLOW_HOME) POWER_JOBS=$(POWER_JOBS) POWER_LIBS="$(strip $(KIT_TYPICAL_LIBS))"

.PHONY: power-compare power-compare-selftest power-compare-top power-compare-top-selftest \
  power-compare-block power-compare-block-selftest virus-activity

power-compare:
	mkdir -p $(POWER)
	set -o pipefail; $(POWER_ENV) scripts/power_compare.sh $(POWER)/work \
	  $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(POWER_RUNS) | tee $(POWER)/compare.log

# Needs the activity files of power-compare
power-compare-selftest:
	$(POWER_ENV) scripts/power_compare.sh --selftest $(POWER)/work \
	  $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC)

# The top's own cells, with the tiles as RTL in the simulation and linked by
# their abstract and typical model in the power analysis
POWER_TOP := $(POWER)/top
POWER_TOP_RESULTS ?= $(BUILD_DIR)/top/orfs/results/asap7/top/base
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_TOP_SDC ?= constraints/carvel_top/func.sdc
POWER_TILE_VIEWS ?= $(BUILD_DIR)/tile/views

POWER_TOP_ENV = FLOW_HOME=$(FLOW_HOME) POWER_JOBS=$(POWER_JOBS) \
  POWER_LIBS="$(strip $(KIT_TYPICAL_LIBS)) $(POWER_TILE_VIEWS)/carvel_tile_typical.lib" \
  POWER_LEFS="$(strip $(KIT_LEFS)) $(POWER_TILE_VIEWS)/carvel_tile.lef"

power-compare-top:
	mkdir -p $(POWER_TOP)
	set -o pipefail; $(POWER_TOP_ENV) scripts/power_compare.sh --level top $(POWER_TOP)/work \
	  $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TOP_SDC) $(POWER_RUNS) | tee $(POWER_TOP)/compare.log

# Needs the activity files of power-compare-top
power-compare-top-selftest:
	$(POWER_TOP_ENV) scripts/power_compare.sh --selftest --level top $(POWER_TOP)/work \
	  $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TOP_SDC)

# The whole block: each tile on the routed tile netlist with the activity of
# its own port, and the top's own cells as in power-compare-top
POWER_BLOCK := $(POWER)/block
POWER_BLOCK_INPUTS = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TOP_SDC)
POWER_BLOCK_ENV = FLOW_HOME=$(FLOW_HOME) POWER_JOBS=$(POWER_JOBS) \
  POWER_LIBS="$(strip $(KIT_TYPICAL_LIBS))" POWER_LEFS="$(strip $(KIT_LEFS))" \
  POWER_TILE_LIB=$(POWER_TILE_VIEWS)/carvel_tile_typical.lib POWER_TILE_LEF=$(POWER_TILE_VIEWS)/carvel_tile.lef

power-compare-block:
	mkdir -p $(POWER_BLOCK)
	set -o pipefail; $(POWER_BLOCK_ENV) scripts/power_block.sh $(POWER_BLOCK)/work \
	  $(POWER_BLOCK_INPUTS) $(POWER_RUNS) | tee $(POWER_BLOCK)/compare.log

# Needs the results of power-compare-block
power-compare-block-selftest:
	$(POWER_BLOCK_ENV) scripts/power_block.sh --selftest $(POWER_BLOCK)/work $(POWER_BLOCK_INPUTS)

# Activity of the virus run over its window on the routed block, for the
# power grid analysis: one VCD for the top and one for each tile. The virus
# entry of POWER_RUNS sets the run, and its clock period with it.
VIRUS := $(BUILD_DIR)/virus

virus-activity: tile-views
	$(POWER_BLOCK_ENV) scripts/power_block.sh --activity $(VIRUS) $(POWER_BLOCK)/work $(POWER_BLOCK_INPUTS) $(POWER_RUNS)
