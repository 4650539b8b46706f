# Flat timing and clock insertion of the top with its tiles, from two sign-off output folders

FLAT_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
BUILD_DIR ?= build
include flow/common/kit.mk
include tools/tools.mk

TILE_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/carvel_tile
TOP_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/carvel_top
FLAT_OUT ?= $(BUILD_DIR)/checks/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_EXTRA_SDC ?=
FLAT_SDC_DIR ?= constraints/carvel_top
TILE_SDC_DIR ?= constraints/carvel_tile

FLAT_ENV = FLAT_TILE_OUT=$(TILE_SIGNOFF_OUT) FLAT_TOP_OUT=$(TOP_SIGNOFF_OUT) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
  FLAT_LIBS_SS="$(strip $(KIT_SLOW_LIBS))" FLAT_LIBS_TT="$(strip $(KIT_TYPICAL_LIBS))" \
  FLAT_LIBS_FF="$(strip $(KIT_FAST_LIBS))"

# One session: $(1) script, with mode, corner and out set by the caller's loop
# A session passes only when it exits with 0 and prints its PASS line.
define flat_session
mkdir -p $$out; \
$(FLAT_ENV) FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_CORNER=$$corner FLAT_REPORTS=$$out \
  $(PNR_RUN) $(1) > $$out/session.log 2>&1 && grep -q "^Result: .* PASS$$" $$out/session.log || status=1; \
result=$$(grep -m1 "^Result: " $$out/session.log | cut -c9-); \
error=$$(grep -m1 "^Error: " $$out/session.log | cut -c8-); \
echo "$${result:-$$mode $$corner  error: $${error:-no result, see $$out/session.log}}"
endef

.PHONY: flat-timing clock-insertion clock-groups flat-setup-flops flat-selftest path-groups

flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_OUT)/timing/$${mode}_$$corner; \
	    $(call flat_session,scripts/flat_timing.tcl); \
	  done; \
	done; \
	echo "Flat timing: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

clock-insertion:
	@status=0; \
	mode=func; \
	for corner in $(FLAT_CORNERS); do \
	  out=$(FLAT_OUT)/clock/$$corner; \
	  $(call flat_session,scripts/clock_insertion.tcl); \
	done; \
	echo "Clock insertion: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Arrival of each tile's stream register groups against the top's mean, both
# modes at FF and SS
CLOCK_GROUP_CORNERS ?= FF SS

clock-groups:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(CLOCK_GROUP_CORNERS); do \
	    out=$(FLAT_OUT)/groups/$${mode}_$$corner; \
	    $(call flat_session,scripts/clock_groups.tcl); \
	  done; \
	done; \
	exit $$status

# Worst setup at flip-flops and clock gates, the lockup latches and ports
# aside, flat and in sign-off's list of every endpoint, functional mode at SS
flat-setup-flops:
	@status=0; \
	mode=func; \
	corner=SS; \
	out=$(FLAT_OUT)/setup_flops; \
	$(call flat_session,scripts/setup_flops.tcl); \
	exit $$status

# Worst setup of each group of endpoints, functional mode at SS: the tile
# alone against its port budgets, then the top flat with its tiles
path-groups:
	@status=0; \
	out=$(FLAT_OUT)/groups_tile; \
	mkdir -p $$out; \
	PATHS_LEVEL=tile PATHS_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v PATHS_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/SS.spef \
	  PATHS_LIBS="$(strip $(KIT_SLOW_LIBS))" FLAT_SDC=$(TILE_SDC_DIR)/func.sdc FLAT_REPORTS=$$out \
	  $(PNR_RUN) scripts/path_groups.tcl > $$out/session.log 2>&1 && grep -q "^Result: " $$out/session.log || status=1; \
	echo "tile: $$(grep -m1 -E '^(Result|Error): ' $$out/session.log || echo 'no result, see '$$out/session.log)"; \
	out=$(FLAT_OUT)/groups_flat; \
	mkdir -p $$out; \
	PATHS_LEVEL=flat $(FLAT_ENV) FLAT_SDC=$(FLAT_SDC_DIR)/func.sdc FLAT_CORNER=SS FLAT_REPORTS=$$out \
	  $(PNR_RUN) scripts/path_groups.tcl > $$out/session.log 2>&1 && grep -q "^Result: " $$out/session.log || status=1; \
	echo "flat: $$(grep -m1 -E '^(Result|Error): ' $$out/session.log || echo 'no result, see '$$out/session.log)"; \
	exit $$status

# Each check must fail on a bad input: the tile's fast parasitics missing,
# the slow sequential cells of one flavor missing, the top's first net
# taken out of its slow parasitics, the top's sign-off timing missing, from
# which the port budgets take their reference register, one tile's clock tree slowed on the late
# side, which must break the skew limit and setup inside that tile, and an
# empty list of sign-off's slacks.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
FLAT_SLOW_TILE := tests/cases/flat_slow_tile_clock.sdc

flat-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/tile_without_ff/parasitics $(FLAT_SELFTEST)/top_without_net/parasitics
	ln -s $(abspath $(TILE_SIGNOFF_OUT))/layout $(FLAT_SELFTEST)/tile_without_ff/layout
	ln -s $(abspath $(TILE_SIGNOFF_OUT))/parasitics/SS.spef $(FLAT_SELFTEST)/tile_without_ff/parasitics/SS.spef
	! $(MAKE) -f $(FLAT_MK) clock-insertion FLAT_CORNERS=FF \
	  TILE_SIGNOFF_OUT=$(FLAT_SELFTEST)/tile_without_ff FLAT_OUT=$(FLAT_SELFTEST)/missing
	grep -q "^Error: missing or empty input .*/FF.spef" $(FLAT_SELFTEST)/missing/clock/FF/session.log
	! $(MAKE) -f $(FLAT_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	  KIT_SLOW_LIBS="$(filter-out %_SEQ_RVT_SS_nldm_220123.lib,$(KIT_SLOW_LIBS))" FLAT_OUT=$(FLAT_SELFTEST)/unlinked
	grep -q "^Error: carvel_top does not link" $(FLAT_SELFTEST)/unlinked/timing/func_SS/session.log
	ln -s $(abspath $(TOP_SIGNOFF_OUT))/layout $(FLAT_SELFTEST)/top_without_net/layout
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(TOP_SIGNOFF_OUT)/parasitics/SS.spef > $(FLAT_SELFTEST)/top_without_net/parasitics/SS.spef
	! $(MAKE) -f $(FLAT_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_SIGNOFF_OUT=$(FLAT_SELFTEST)/top_without_net FLAT_OUT=$(FLAT_SELFTEST)/unannotated
	grep -q "^Error: 1 nets without parasitics" $(FLAT_SELFTEST)/unannotated/timing/func_SS/session.log
	rm $(FLAT_SELFTEST)/top_without_net/parasitics/SS.spef
	mkdir -p $(FLAT_SELFTEST)/top_without_timing
	ln -s $(abspath $(TOP_SIGNOFF_OUT))/layout $(FLAT_SELFTEST)/top_without_timing/layout
	ln -s $(abspath $(TOP_SIGNOFF_OUT))/parasitics $(FLAT_SELFTEST)/top_without_timing/parasitics
	! $(MAKE) -f $(FLAT_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	  TOP_SIGNOFF_OUT=$(FLAT_SELFTEST)/top_without_timing FLAT_OUT=$(FLAT_SELFTEST)/no_reference
	grep -q "^Error: missing or empty input .*/timing/func/SS/sta.tsv" $(FLAT_SELFTEST)/no_reference/timing/func_SS/session.log
	! $(MAKE) -f $(FLAT_MK) clock-insertion FLAT_CORNERS=SS FLAT_EXTRA_SDC=$(FLAT_SLOW_TILE) \
	  FLAT_OUT=$(FLAT_SELFTEST)/slow_tile
	grep -q "^skew over the tiles .* over" $(FLAT_SELFTEST)/slow_tile/clock/SS/summary.txt
	! $(MAKE) -f $(FLAT_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_EXTRA_SDC=$(FLAT_SLOW_TILE) \
	  FLAT_OUT=$(FLAT_SELFTEST)/slow_tile
	grep -E -q "^setup +tile +-[0-9.]+ +[1-9]" $(FLAT_SELFTEST)/slow_tile/timing/func_SS/summary.txt
	: > $(FLAT_SELFTEST)/empty_slacks.tsv
	! SETUP_SIGNOFF_SLACKS=$(FLAT_SELFTEST)/empty_slacks.tsv $(MAKE) -f $(FLAT_MK) flat-setup-flops \
	  FLAT_OUT=$(FLAT_SELFTEST)/no_slacks
	grep -q "^Error: missing or empty input .*/empty_slacks.tsv" $(FLAT_SELFTEST)/no_slacks/setup_flops/session.log
	@echo "Self-test: the flat checks failed on every bad input, as they should"
