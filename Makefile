# Carvel-SRE: RTL, bench, layout of both levels and sign-off

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD_DIR ?= build

include tools/tools.mk
include flow/tile/tile.mk
include flow/top/top.mk
include tools/mutant_proofs.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/shift.mk
include scripts/ir.mk

.PHONY: help bench queue-bound queue-bound-check ci early-tile early-top signoff-front signoff handoff

help:
	@echo "make ci            the checks that run on every landing"
	@echo "make tile-place    the tile from RTL to a placed database"
	@echo "make tile-ci       the tile through global placement, with its checks"
	@echo "make tile-views    the placed tile's abstract and timing models"
	@echo "make top-place     the top with eight placed tiles"
	@echo "make top-ci        the placed top, with its checks"
	@echo "make top-ir-estimate  the top grid's IR estimate"
	@echo "make queue-bound   the output queue derivation at both periods (doc/queue_bound.rst)"
	@echo "make queue-bound-check  the derivation in the plan against a fresh run of its script"
	@echo "make checks        the project's checks of targets that sign-off does not measure"
	@echo "make power-compare the routed tile's power in every bench run, the virus highest"
	@echo "make power-compare-top  the same for the routed top's own cells"
	@echo "make flat-timing   setup and hold of the top with its tiles, flat, each mode and corner"
	@echo "make clock-insertion  clock arrival from the corner pin and skew across the tiles"
	@echo "make flat-setup-flops  worst functional setup at flip-flops and clock gates, flat and in sign-off's list"
	@echo "make ir-maps, grid-current  static drop maps and grid currents from the sign-off runs"
	@echo "make power-compare-block  every bench run's power on the whole routed block, the virus highest"
	@echo "make virus-activity  the virus run's activity on the routed netlists"
	@echo "make top-views     the routed top's abstract and timing models"
	@echo "make tile-views-update  copy the tile's views into views/carvel_tile"
	@echo "make shift-sim-tile, shift-sim-top  a pattern through every scan chain of the routed netlists"
	@echo "make signoff       both levels to GDS, the sign-off command on each, and the checks above"
	@echo "make handoff       the views for chip integration, in build/handoff"
	@echo "make mutant-proofs proofs that the surviving mutants of the tile change no output (about two hours)"

# Output queue sizing at both clk_core periods, generated into the plan
QUEUE_PERIODS := 943 888
QUEUE_BOUND := python3 scripts/queue_bound.py --period $(QUEUE_PERIODS) --processes 4

doc/queue_bound.rst: scripts/queue_bound.py
	$(QUEUE_BOUND) --rst $@

queue-bound: doc/queue_bound.rst

# The plan's derivation is the one its script gives
queue-bound-check:
	mkdir -p $(BUILD_DIR)/ci
	$(QUEUE_BOUND) --rst $(BUILD_DIR)/ci/queue_bound.rst
	diff -u doc/queue_bound.rst $(BUILD_DIR)/ci/queue_bound.rst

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

# Views for chip integration, from the signed-off layouts in this build
# folder. The kit ships one set of extraction rules, so the parasitics of
# every corner come from one extraction, written once under each corner's
# name. HANDOFF_RUN names the run in runs/ that made the layouts.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_CORNERS := SS TT FF

handoff: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def tile-views top-views virus-activity
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/virus
	cp $(TILE)/views/carvel_tile.lef $(TILE)/views/carvel_tile_*.lib $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/carvel_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/carvel_tile.v
	cp constraints/carvel_tile/func.sdc $(HANDOFF)/carvel_tile_func.sdc
	cp constraints/carvel_tile/shift.sdc $(HANDOFF)/carvel_tile_shift.sdc
	cp $(TOP)/views/carvel_top.lef $(TOP)/views/carvel_top_*.lib $(HANDOFF)/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/carvel_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/carvel_top.v
	cp constraints/carvel_top/func.sdc $(HANDOFF)/carvel_top_func.sdc
	cp constraints/carvel_top/shift.sdc $(HANDOFF)/carvel_top_shift.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/carvel_tile_$$corner.spef; \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/carvel_top_$$corner.spef; \
	done
	python3 scripts/bump_map.py $(TOP_RESULTS)/6_final.def $(HANDOFF)/carvel_top_bumps.csv
	cp runs/tile_ir_vdd.png runs/tile_ir_vss.png runs/top_ir_vdd.png runs/top_ir_vss.png $(HANDOFF)/
	cp -r $(VIRUS)/. $(HANDOFF)/virus/
	python3 scripts/manifest.py $(HANDOFF) --run $(HANDOFF_RUN)
