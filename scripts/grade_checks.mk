# Project checks at each speed grade

# Both grades read one layout, so the checks that do not depend on the
# clk_core period (make checks and the scan shift simulations) run once for
# both. Each target here runs a released check in a make of its own, with
# the grade's sign-off runs and constraints and its own output folders, so
# that both grades can be checked in one call.

SHELL := /bin/bash
BUILD_DIR ?= build
include flow/common/grade.mk

GRADE_FLAT_STEPS := flat-timing clock-insertion flat-setup-flops
GRADE_POWER_STEPS := power-compare power-compare-top power-compare-block virus-activity
GRADE_IR_STEPS := ir-maps grid-current
GRADE_STEPS := $(GRADE_FLAT_STEPS) $(GRADE_POWER_STEPS) $(GRADE_IR_STEPS)

# $(1) grade: its SDC files of both levels and modes
grade_sdc_files = $(foreach level,carvel_tile carvel_top,$(foreach mode,func shift,$(call grade_sdc_dir,$(1))/$(level)/$(mode).sdc))

# $(1) grade: the settings of its flat checks, power runs and IR maps
grade_flat_vars = TILE_SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(call grade_config,$(1),tile) \
  TOP_SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(call grade_config,$(1),top) \
  TILE_SDC_DIR=$(call grade_sdc_dir,$(1))/carvel_tile FLAT_SDC_DIR=$(call grade_sdc_dir,$(1))/carvel_top \
  FLAT_OUT=$(BUILD_DIR)/checks/$(1)/flat

grade_power_vars = POWER=$(BUILD_DIR)/power/$(1) POWER_RUNS=$(BUILD_DIR)/power/$(1)/runs.txt \
  POWER_SDC=$(call grade_sdc_dir,$(1))/carvel_tile/func.sdc POWER_TOP_SDC=$(call grade_sdc_dir,$(1))/carvel_top/func.sdc \
  VIRUS=$(BUILD_DIR)/power/$(1)/virus

grade_ir_vars = IR_TILE=$(BUILD_DIR)/signoff/$(call grade_config,$(1),tile) \
  IR_TOP=$(BUILD_DIR)/signoff/$(call grade_config,$(1),top) \
  IR_REPORT=$(BUILD_DIR)/checks/$(1)/ir_report IR_SUFFIX=$(GRADE_SUFFIX_$(1))

# Bench runs of a grade: every released run of the tile at the grade's clock
$(BUILD_DIR)/power/%/runs.txt: designs/carvel_tile.json scripts/bench_runs.py
	mkdir -p $(@D)
	python3 scripts/bench_runs.py $< $(call grade_period,$*) > $@

# Targets of one grade: $(1) grade
define grade_targets
.PHONY: grade-checks-$(1) $(addsuffix -$(1),$(GRADE_STEPS))

grade-checks-$(1): $(addsuffix -$(1),$(GRADE_STEPS))

$(addsuffix -$(1),$(GRADE_FLAT_STEPS)): %-$(1): $(call grade_sdc_files,$(1))
	$$(MAKE) --no-print-directory $$* $(call grade_flat_vars,$(1))

$(addsuffix -$(1),$(GRADE_POWER_STEPS)): %-$(1): $(call grade_sdc_files,$(1)) $(BUILD_DIR)/power/$(1)/runs.txt
	$$(MAKE) --no-print-directory $$* $(call grade_power_vars,$(1))

$(addsuffix -$(1),$(GRADE_IR_STEPS)): %-$(1):
	$$(MAKE) --no-print-directory $$* $(call grade_ir_vars,$(1))
endef

$(foreach grade,$(GRADES),$(eval $(call grade_targets,$(grade))))
