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
include scripts/grade_checks.mk

.PHONY: help bench queue-bound queue-bound-check ci early-tile early-top early-tile-1125 early-top-1125 \
  signoff-front signoff handoff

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
	@echo "make grade-constraints  the 1.125 GHz grade's constraints, in build/constraints/888"
	@echo "make grade-checks-1060, grade-checks-1125  one grade's flat timing, clock insertion, setup at"
	@echo "                   flip-flops, bench power, virus activity, IR maps and grid currents, from its"
	@echo "                   sign-off runs, in build/checks/GRADE and build/power/GRADE"
	@echo "make flat-timing-1125  one of those checks at one grade (any of flat-timing, clock-insertion,"
	@echo "                   flat-setup-flops, power-compare, power-compare-top, power-compare-block,"
	@echo "                   virus-activity, ir-maps, grid-current, then -1060 or -1125)"
	@echo "make early-tile, early-top  early sign-off of the placed levels at 1.06 GHz"
	@echo "make early-tile-1125, early-top-1125  the same at 1.125 GHz"
	@echo "make top-views     the routed top's abstract and timing models"
	@echo "make tile-views-update  copy the tile's views into views/carvel_tile"
	@echo "make shift-sim-tile, shift-sim-top  a pattern through every scan chain of the routed netlists"
	@echo "make signoff       both levels to GDS, the sign-off command on each at both grades, and the checks above"
	@echo "make handoff       the views for chip integration at both grades, in build/handoff"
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

# Early sign-off on the placed levels: $(1) level, $(2) grade
early_signoff = signoff run signoff/$(call grade_config,$(2),$(1)).toml --early $< -D build=$(BUILD_DIR) -j 8 \
  --out $(BUILD_DIR)/ci/signoff_$(1)$(GRADE_SUFFIX_$(2))_early

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	$(call early_signoff,tile,1060)

early-tile-1125: $(TILE_RESULTS)/3_3_place_gp.def
	$(call early_signoff,tile,1125)

early-top: $(TOP_RESULTS)/3_3_place_gp.def tile-views
	$(call early_signoff,top,1060)

early-top-1125: $(TOP_RESULTS)/3_3_place_gp.def tile-views
	$(call early_signoff,top,1125)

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

# Both grades share the layout views. Each grade has its own SDC, virus
# activity and IR maps, named with the grade's suffix (none for 1.06 GHz,
# _1125 for 1.125 GHz), and the IR maps are those of the named run in runs/.
HANDOFF_IR_MAPS ?= runs

handoff: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def tile-views top-views \
  $(addprefix virus-activity-,$(GRADES)) $(foreach grade,$(GRADES),$(call grade_sdc_files,$(grade)))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TILE)/views/carvel_tile.lef $(TILE)/views/carvel_tile_*.lib $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/carvel_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/carvel_tile.v
	cp $(TOP)/views/carvel_top.lef $(TOP)/views/carvel_top_*.lib $(HANDOFF)/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/carvel_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/carvel_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/carvel_tile_$$corner.spef; \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/carvel_top_$$corner.spef; \
	done
	python3 scripts/bump_map.py $(TOP_RESULTS)/6_final.def $(HANDOFF)/carvel_top_bumps.csv
	$(foreach grade,$(GRADES),$(call handoff_grade,$(grade),$(GRADE_SUFFIX_$(grade))))
	python3 scripts/manifest.py $(HANDOFF) --run $(HANDOFF_RUN) \
	  $(foreach grade,$(GRADES),--grade $(grade)=$(GRADE_SUFFIX_$(grade)))

# $(1) grade, $(2) its suffix: its constraints, IR maps and virus activity
define handoff_grade
for level in tile top; do \
  for mode in func shift; do \
    cp $(call grade_sdc_dir,$(1))/carvel_$${level}/$${mode}.sdc $(HANDOFF)/carvel_$${level}$(2)_$${mode}.sdc; \
  done; \
  cp $(HANDOFF_IR_MAPS)/$${level}$(2)_ir_vdd.png $(HANDOFF_IR_MAPS)/$${level}$(2)_ir_vss.png $(HANDOFF)/; \
done
mkdir -p $(HANDOFF)/virus$(2)
cp -r $(BUILD_DIR)/power/$(1)/virus/. $(HANDOFF)/virus$(2)/

endef
