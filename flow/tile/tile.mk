# carvel_tile: synthesis, floorplan and placement, checks and views

# The including Makefile keeps its own default goal.
TILE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include flow/common/kit.mk
include flow/common/stages.mk
include flow/common/grade.mk

TILE := $(BUILD_DIR)/tile
# The tile uses only the clock-gate wrapper of rtl/lib, so changes to the
# top's wrappers do not make the tile run again.
TILE_SOURCES = rtl/lib/carvel_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_RTL = $(filter %_pkg.sv,$(TILE_SOURCES)) $(filter-out %_pkg.sv,$(TILE_SOURCES))
TILE_FUNC_SDC := $(call grade_sdc,carvel_tile,func)
TILE_SHIFT_SDC := $(call grade_sdc,carvel_tile,shift)
TILE_RESULTS := $(TILE)/orfs/results/asap7/tile/base
TILE_LOGS := $(TILE)/orfs/logs/asap7/tile/base
TILE_CONFIG := flow/tile/config.mk flow/common/asap7.mk flow/common/kit.mk flow/common/layer_rc.tcl \
  tools/tools.mk
TILE_FLOW_SDC := $(TILE)/flow/func.sdc

# Skew of the tile's clock tree, held to the sign-off's 30 ps bound on the
# registers of port paths
TILE_MAX_SKEW := 30

# DONT_USE_CELLS goes on the command line, since the platform's settings
# would overwrite it in the config.
ORFS_tile = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/tile/config.mk) WORK_HOME=$(abspath $(TILE)/orfs) \
  TILE_FLOW_SDC=$(abspath $(TILE_FLOW_SDC)) CTS_SKEW_ARGS="$(call pnr_skew_bound,$(TILE_MAX_SKEW))" \
  $(ORFS_TOOLS) $(HOLD_REPAIR) DONT_USE_CELLS="$(KIT_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-check tile-equivalence \
  tile-floorplan-check tile-check-faults tile-views tile-views-update tile-picture tile-ci tile-scan \
  tile-cts tile-grt tile-route tile-final

# Synthesis
$(eval $(call content_stamp,$(TILE)/stamps/synth.sum,\
  $(TILE_RTL) $(TILE_FUNC_SDC) tools/synth.tcl flow/common/kit.mk))

$(TILE)/synth/netlist.v: $(TILE)/stamps/synth.sum
	$(call synthesize,carvel_tile,$(TILE_RTL),$(TILE_FUNC_SDC),$(TILE)/synth)
	python3 flow/common/cell_counts.py $@ $(KIT_LEFS) | tee $(TILE)/synth/counts.txt

tile-synth: $(TILE)/synth/netlist.v

# Constraints from the clock tree on: the functional SDC with scan_en left
# free, so that repair also buffers scan_en and mends hold on shift paths.
# Placement keeps it constant, because the enable's net is not buffered
# until then and its 7,000 loads would steer timing-driven placement.
$(TILE_FLOW_SDC): $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	grep -q 'set_case_analysis 0 \[get_ports scan_en\]' $<
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

# Netlist into the layout database
$(eval $(call content_stamp,$(TILE)/stamps/1_synth.sum,$(TILE)/stamps/synth.sum $(TILE_CONFIG)))

$(TILE_RESULTS)/1_synth.odb: $(TILE)/stamps/1_synth.sum | $(TILE)/synth/netlist.v
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/netlist.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_FUNC_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_tile) do-1_synth

# Floorplan: outline, pins, scan swap and bands, taps, power grid
$(eval $(call layout_step,tile,2_1_floorplan,$(TILE)/stamps/1_synth.sum,\
  flow/tile/outline.tcl flow/tile/pins.tcl flow/tile/floorplan.tcl flow/common/scan_swap.tcl \
  flow/common/neighbour_group.tcl,\
  $(TILE_RESULTS)/2_1_floorplan.odb,$(TILE_RESULTS)/1_synth.odb))
$(eval $(call layout_step,tile,2_2_floorplan_macro,$(TILE)/stamps/2_1_floorplan.sum,,\
  $(TILE_RESULTS)/2_2_floorplan_macro.odb,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call layout_step,tile,2_3_floorplan_tapcell,$(TILE)/stamps/2_2_floorplan_macro.sum,,\
  $(TILE_RESULTS)/2_3_floorplan_tapcell.odb,$(TILE_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call layout_step,tile,2_4_floorplan_pdn,$(TILE)/stamps/2_3_floorplan_tapcell.sum,flow/tile/pdn.tcl,\
  $(TILE_RESULTS)/2_4_floorplan_pdn.odb,$(TILE_RESULTS)/2_3_floorplan_tapcell.odb))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE)/stamps/2_4_floorplan_pdn.sum | $(TILE_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_tile) do-2_floorplan do-2_floorplan.sdc

tile-floorplan: $(TILE_RESULTS)/2_1_floorplan.def $(TILE_RESULTS)/2_floorplan.def

# Placement
$(eval $(call layout_step,tile,3_1_place_gp_skip_io,$(TILE)/stamps/2_4_floorplan_pdn.sum,,\
  $(TILE_RESULTS)/3_1_place_gp_skip_io.odb,$(TILE_RESULTS)/2_floorplan.odb))
$(eval $(call layout_step,tile,3_2_place_iop,$(TILE)/stamps/3_1_place_gp_skip_io.sum,,\
  $(TILE_RESULTS)/3_2_place_iop.odb,$(TILE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call layout_step,tile,3_3_place_gp,$(TILE)/stamps/3_2_place_iop.sum,\
  flow/tile/global_place.tcl flow/common/lift_regions.tcl flow/common/scan_stitch.tcl,\
  $(TILE_RESULTS)/3_3_place_gp.odb,$(TILE_RESULTS)/3_2_place_iop.odb))
$(eval $(call layout_step,tile,3_4_place_resized,$(TILE)/stamps/3_3_place_gp.sum,,\
  $(TILE_RESULTS)/3_4_place_resized.odb,$(TILE_RESULTS)/3_3_place_gp.odb))
$(eval $(call layout_step,tile,3_5_place_dp,$(TILE)/stamps/3_4_place_resized.sum,flow/common/repair.tcl,\
  $(TILE_RESULTS)/3_5_place_dp.odb,$(TILE_RESULTS)/3_4_place_resized.odb))

$(TILE_RESULTS)/3_place.odb: $(TILE)/stamps/3_5_place_dp.sum | $(TILE_RESULTS)/3_5_place_dp.odb
	$(ORFS_tile) do-3_place do-3_place.sdc

tile-place: $(TILE_RESULTS)/3_3_place_gp.def $(TILE_RESULTS)/3_place.def $(TILE)/reports/place_timing.rpt \
  $(TILE)/tile_density.png

# Scan chains, stitched at the end of global placement
tile-scan: $(TILE_RESULTS)/3_3_place_gp.def tile-floorplan-check

# Clock tree, then timing repair against the port budgets that follow it
$(eval $(call layout_step,tile,4_1_cts,$(TILE)/stamps/3_5_place_dp.sum,\
  flow/tile/after_clock_tree.tcl flow/tile/clock_groups.tcl flow/common/after_clock_tree.tcl \
  flow/common/repair_settings.tcl $(HOLD_REPAIR_FILE) $(TILE_FLOW_SDC),\
  $(TILE_RESULTS)/4_1_cts.odb,$(TILE_RESULTS)/3_place.odb))

$(TILE_RESULTS)/4_cts.odb: $(TILE)/stamps/4_1_cts.sum | $(TILE_RESULTS)/4_1_cts.odb
	$(ORFS_tile) do-4_cts

tile-cts: $(TILE_RESULTS)/4_cts.def $(TILE)/reports/cts_timing.rpt

# Global route, with repair on its parasitics
# Detailed routing starts only without overflow. The router plans against
# capacity less its layer adjustment, so an edge over that which still has
# free tracks is not counted.
$(eval $(call layout_step,tile,5_1_grt,$(TILE)/stamps/4_1_cts.sum,\
  flow/tile/before_global_route.tcl flow/common/repair_settings.tcl $(HOLD_REPAIR_FILE),\
  $(TILE_RESULTS)/5_1_grt.odb,$(TILE_RESULTS)/4_cts.odb))

$(TILE)/reports/congestion.txt: $(TILE_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	grep -E "GRT-901[01]|^(Layer|M[0-9]|Total) " $(TILE_LOGS)/5_1_grt.log | tail -10 > $@
	cat $@
	! grep "GRT-9010" $@ | grep -qv "all have free tracks"

tile-grt: $(TILE_RESULTS)/5_1_grt.def $(TILE)/reports/congestion.txt

# Detailed route with antenna repair, then filler cells
$(eval $(call layout_step,tile,5_2_route,$(TILE)/stamps/5_1_grt.sum,,\
  $(TILE_RESULTS)/5_2_route.odb,$(TILE_RESULTS)/5_1_grt.odb))
$(eval $(call layout_step,tile,5_3_fillcell,$(TILE)/stamps/5_2_route.sum,,\
  $(TILE_RESULTS)/5_3_fillcell.odb,$(TILE_RESULTS)/5_2_route.odb))

$(TILE_RESULTS)/5_route.odb: $(TILE)/stamps/5_3_fillcell.sum | $(TILE_RESULTS)/5_3_fillcell.odb $(TILE)/reports/congestion.txt
	$(ORFS_tile) do-5_route do-5_route.sdc

tile-route: $(TILE_RESULTS)/5_route.def

# Final database, DEF, netlist and parasitics, then the GDS
$(TILE_RESULTS)/6_final.odb: $(TILE)/stamps/5_3_fillcell.sum | $(TILE_RESULTS)/5_route.odb
	$(ORFS_tile) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(ORFS_tile) do-gds

tile-final: $(TILE_RESULTS)/6_final.gds $(TILE)/reports/final_timing.rpt $(TILE)/tile_routed.png \
  $(TILE)/tile_congestion.png

# DEF beside each saved stage
$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(TILE)/write_def.log 2>&1

# Placed timing at the slow corner with ideal clocks
$(TILE)/reports/place_timing.rpt: $(TILE_RESULTS)/3_place.odb flow/common/place_report.tcl $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TILE_FUNC_SDC) LAYOUT_LIBS="$(KIT_SLOW_LIBS)" \
	  LAYOUT_RC=$(KIT_DIR)/setRC.tcl REPORT=$@ $(PNR_RUN) flow/common/place_report.tcl > $(TILE)/reports/place_timing.log 2>&1
	cat $@

tile-report: $(TILE)/reports/place_timing.rpt

# Timing at both corners after the tree (estimated wires) and after routing
# (extracted wires), with insertion and skew
TILE_STAGE_REPORT = LAYOUT_SLOW_LIBS="$(KIT_SLOW_LIBS)" LAYOUT_FAST_LIBS="$(KIT_FAST_LIBS)" \
  LAYOUT_RC=flow/common/layer_rc.tcl PLATFORM_DIR=$(KIT_DIR) $(PNR_RUN) flow/common/stage_report.tcl

$(TILE)/reports/cts_timing.rpt: $(TILE_RESULTS)/4_cts.odb flow/common/stage_report.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TILE_RESULTS)/4_cts.sdc REPORT=$@ $(TILE_STAGE_REPORT) > $(@D)/cts_timing.log 2>&1 \
	  || { tail -5 $(@D)/cts_timing.log; exit 1; }
	head -8 $@

$(TILE)/reports/final_timing.rpt: $(TILE_RESULTS)/6_final.odb flow/common/stage_report.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TILE_RESULTS)/6_final.sdc LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT=$@ \
	  $(TILE_STAGE_REPORT) > $(@D)/final_timing.log 2>&1 || { tail -5 $(@D)/final_timing.log; exit 1; }
	head -8 $@

# Placement density of the placed tile, drawn by OpenROAD from the DEF
$(TILE)/tile_density.png: $(TILE_RESULTS)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_LIBS="$(KIT_SLOW_LIBS)" \
	  PICTURE_VIEW=density PICTURE_DEF=$< PICTURE=$@ \
	  openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1 \
	  || { tail -5 $(TILE)/picture.log; exit 1; }

# Routed tile and its routing congestion, drawn from the final DEF
# The routed view's wires and the congestion map's gcells leave little for
# PNG to compress, so both are cut to 32 colors to stay near 100 kB.
$(TILE)/tile_routed.png $(TILE)/tile_congestion.png: $(TILE)/tile_%.png: $(TILE_RESULTS)/6_final.gds flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_LIBS="$(KIT_SLOW_LIBS)" \
	  PICTURE_VIEW=$* PICTURE_WIDTH=400 PICTURE_LAYERS=M2-M6 PICTURE_DEF=$(TILE_RESULTS)/6_final.def \
	  PICTURE=$(TILE)/tile_$*_full.png openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture_$*.log 2>&1 \
	  || { tail -5 $(TILE)/picture_$*.log; exit 1; }
	convert $(TILE)/tile_$*_full.png -colors 32 $@

tile-picture: $(TILE)/tile_density.png

# CI: constraints, supplies and macros after global placement in each mode,
# then equivalence of the placed netlist
$(TILE)/ci/%.log: $(TILE_RESULTS)/3_3_place_gp.odb constraints/carvel_tile/%.sdc flow/common/layout_checks.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=constraints/carvel_tile/$*.sdc LAYOUT_LIBS="$(KIT_SLOW_LIBS)" \
	  $(if $(filter func,$*),LAYOUT_NETLIST=$(TILE)/ci/3_3_place_gp.v) \
	  $(PNR_RUN) flow/common/layout_checks.tcl > $@.new 2>&1 || { grep -E "^(Check|Error|  )" $@.new; exit 1; }
	mv $@.new $@
	grep -E "^Check" $@

tile-check: $(TILE)/ci/func.log $(TILE)/ci/shift.log

tile-equivalence: $(TILE)/ci/func.log
	$(call equivalence,carvel_tile,$(TILE_RTL),$(TILE)/ci/3_3_place_gp.v,$(TILE)/ci/equivalence,$(TILE)/synth/stages,scan_out)

tile-floorplan-check: $(TILE_RESULTS)/3_3_place_gp.odb
	LAYOUT_ODB=$< $(PNR_RUN) scripts/check_floorplan.tcl

# Each check must also fail on a database given a fault of its kind.
tile-check-faults: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE)/ci
	LAYOUT_ODB=$< LAYOUT_SDC=$(TILE_FUNC_SDC) LAYOUT_LIBS="$(KIT_SLOW_LIBS)" CHECK_SELF_TEST=1 \
	  $(PNR_RUN) flow/common/layout_checks.tcl > $(TILE)/ci/layout_faults.log 2>&1 \
	  || { grep -E "^(Check|Error)" $(TILE)/ci/layout_faults.log; exit 1; }
	grep -E "^(Check|Self-test)" $(TILE)/ci/layout_faults.log
	LAYOUT_ODB=$< CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl > $(TILE)/ci/floorplan_faults.log 2>&1 \
	  || { grep -E "^(Check|Error)" $(TILE)/ci/floorplan_faults.log; exit 1; }
	grep -E "^(Check|Self-test)" $(TILE)/ci/floorplan_faults.log

tile-ci: tile-check tile-equivalence tile-floorplan-check tile-check-faults $(TILE_RESULTS)/3_3_place_gp.def

# Abstract and timing views for the top
# The models come from constraints without set_driving_cell, which would
# otherwise count the clock port's driver into every arc.
$(TILE)/views/carvel_tile.lef: $(TILE_RESULTS)/6_final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_LEF=$@ $(PNR_RUN) flow/common/abstract.tcl > $(TILE)/views/abstract.log 2>&1
	python3 scripts/view_header.py $@ "make tile-views from the routed tile"

$(TILE)/views/func_views.sdc: $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Each corner's model is written in a session of its own.
TILE_CORNER_LIBS_slow = $(KIT_SLOW_LIBS)
TILE_CORNER_LIBS_typical = $(KIT_TYPICAL_LIBS)
TILE_CORNER_LIBS_fast = $(KIT_FAST_LIBS)
TILE_MODELS := $(foreach corner,slow typical fast,$(TILE)/views/carvel_tile_$(corner).lib)

$(TILE_MODELS): $(TILE)/views/carvel_tile_%.lib: \
  $(TILE_RESULTS)/6_final.odb $(TILE)/views/func_views.sdc flow/common/timing_model.tcl
	LAYOUT_ODB=$< LAYOUT_SDC=$(TILE)/views/func_views.sdc LAYOUT_LIBS="$(TILE_CORNER_LIBS_$*)" \
	  LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef LAYOUT_MODEL=$@ LAYOUT_MODEL_NAME=carvel_tile_$* \
	  $(PNR_RUN) flow/common/timing_model.tcl > $(TILE)/views/$*.log 2>&1 \
	  || { tail -5 $(TILE)/views/$*.log; exit 1; }
	python3 scripts/view_header.py $@ "make tile-views from the routed tile at the $* corner"

tile-views: $(TILE)/views/carvel_tile.lef $(TILE_MODELS)

# The committed copies, which sign-off holds equal to the ones just built
tile-views-update: tile-views
	mkdir -p views/carvel_tile
	cp $(TILE)/views/carvel_tile.lef $(TILE_MODELS) views/carvel_tile/

.DEFAULT_GOAL := $(TILE_DEFAULT_GOAL)
