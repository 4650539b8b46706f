# Carvel-SRE: RTL, bench, layout of both levels and sign-off

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD_DIR ?= build

include tools/tools.mk
include flow/tile/tile.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/shift.mk

.PHONY: help bench queue-bound ci early-tile early-top signoff-front signoff handoff

help:
	@echo "make ci            the checks that run on every landing"
	@echo "make tile-place    the tile from RTL to a placed database"
	@echo "make tile-ci       the tile through global placement, with its checks"
	@echo "make tile-views    the placed tile's abstract and timing models"
	@echo "make top-place     the top with eight placed tiles"
	@echo "make top-ci        the placed top, with its checks"
	@echo "make top-ir-estimate  the top grid's IR estimate"
	@echo "make queue-bound   the output queue derivation (doc/queue_bound.rst)"
	@echo "make checks        the project's checks of targets that sign-off does not measure"
	@echo "make power-compare the routed tile's power in every bench run, the virus highest"
	@echo "make power-compare-top  the same for the routed top's own cells"
	@echo "make flat-timing   setup and hold of the top with its tiles, flat, each mode and corner"
	@echo "make clock-insertion  clock arrival from the corner pin and skew across the tiles"
	@echo "make shift-sim-tile, shift-sim-top  a pattern through every scan chain of the routed netlists"
	@echo "make signoff       both levels to GDS, the sign-off command on each, and the checks above"
	@echo "make handoff       the views for chip integration, in build/handoff"

# Output queue sizing, generated into the plan
doc/queue_bound.rst: scripts/queue_bound.py
	python3 scripts/queue_bound.py --rst $@

queue-bound: doc/queue_bound.rst

# Sign-off of sources and bench at both levels
signoff-front:
	signoff run signoff/carvel_tile.toml --only lock,design,bench
	signoff run signoff/carvel_top.toml --only lock,design,bench

# Early sign-off on the placed levels
early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/carvel_tile.toml --early $< -j 8 --out $(BUILD_DIR)/ci/signoff_tile_early

early-top: $(TOP_RESULTS)/3_3_place_gp.def tile-views
	signoff run signoff/carvel_top.toml --early $< -j 8 --out $(BUILD_DIR)/ci/signoff_top_early

# Everything that runs on every landing
ci:
	scripts/ci_steps.sh

# Both levels from the checkout to GDS, with sign-off and the project's checks
signoff:
	scripts/signoff_steps.sh

# Views for chip integration: the tile's abstract, models and GDS, and the
# top's GDS, netlist, parasitics and constraints of both modes. The one set
# of extraction rules of the kit serves every corner, so one SPEF does too.
HANDOFF := $(BUILD_DIR)/handoff

handoff: $(TOP_RESULTS)/6_final.gds tile-views
	mkdir -p $(HANDOFF)
	cp $(TILE)/views/carvel_tile.lef $(TILE)/views/carvel_tile_*.lib $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/carvel_tile.gds
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/carvel_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/carvel_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/carvel_top.spef
	cp constraints/carvel_top/func.sdc $(HANDOFF)/carvel_top_func.sdc
	cp constraints/carvel_top/shift.sdc $(HANDOFF)/carvel_top_shift.sdc
	ls $(HANDOFF)
