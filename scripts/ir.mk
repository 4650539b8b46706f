# Static IR maps and grid currents from the sign-off runs' IR results

SHELL := /bin/bash
BUILD_DIR ?= build

IR_TILE ?= $(BUILD_DIR)/signoff/carvel_tile
IR_TOP ?= $(BUILD_DIR)/signoff/carvel_top
IR_TILE_LEF ?= $(BUILD_DIR)/tile/views/carvel_tile.lef
IR_MAPS ?= runs
IR_REPORT ?= $(BUILD_DIR)/ir_report

# Picture names of a speed grade other than the released one, such as
# IR_SUFFIX=_1125 for runs/tile_1125_ir_vdd.png
IR_SUFFIX ?=

# Run names for the titles, such as IR_TILE_RUN=T7 IR_TOP_RUN=P9; without
# them the pictures name the run folders.
IR_TILE_RUN ?=
IR_TOP_RUN ?=

.PHONY: ir-maps grid-current

ir-maps:
	mkdir -p $(IR_MAPS) $(IR_REPORT)
	set -o pipefail; { \
	  for rail in VDD VSS; do \
	    low=$$(tr A-Z a-z <<< $$rail); \
	    python3 scripts/ir_map.py draw tile $$rail $(IR_TILE) --run "$(IR_TILE_RUN)" \
	      --out $(IR_MAPS)/tile$(IR_SUFFIX)_ir_$$low.png --record $(IR_REPORT)/tile_$$low.csv || exit 1; \
	    python3 scripts/ir_map.py draw top $$rail $(IR_TOP) --lef $(IR_TILE_LEF) --run "$(IR_TOP_RUN)" \
	      --out $(IR_MAPS)/top$(IR_SUFFIX)_ir_$$low.png --record $(IR_REPORT)/top_$$low.csv || exit 1; \
	  done; \
	  python3 scripts/ir_map.py combine $(IR_REPORT)/{tile,top}_{vdd,vss}.csv --rst $(IR_REPORT)/ir_combined.rst; \
	} | tee $(IR_REPORT)/ir_maps.log

grid-current:
	mkdir -p $(IR_REPORT)
	set -o pipefail; \
	python3 scripts/grid_current.py $(IR_TILE) --run "$(IR_TILE_RUN)" \
	  --csv $(IR_REPORT)/tile_grid_current.csv --rst $(IR_REPORT)/tile_grid_current.rst \
	  | tee $(IR_REPORT)/tile_grid_current.log
	set -o pipefail; \
	python3 scripts/grid_current.py $(IR_TOP) --lef $(IR_TILE_LEF) --run "$(IR_TOP_RUN)" \
	  --csv $(IR_REPORT)/top_grid_current.csv --rst $(IR_REPORT)/top_grid_current.rst \
	  | tee $(IR_REPORT)/top_grid_current.log
