# carvel_top: IR estimate, synthesis, floorplan and placement, reports and picture

include flow/common/kit.mk
include flow/common/stages.mk
include flow/common/grade.mk

TOP := $(BUILD_DIR)/top
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := $(call grade_sdc,carvel_top,func)
TOP_SHIFT_SDC := $(call grade_sdc,carvel_top,shift)
TOP_RESULTS := $(TOP)/orfs/results/asap7/top/base
TOP_LOGS := $(TOP)/orfs/logs/asap7/top/base
TOP_CONFIG := flow/top/config.mk flow/common/asap7.mk flow/common/kit.mk flow/common/layer_rc.tcl \
  tools/tools.mk
TOP_FLOW_SDC := $(TOP)/flow/func.sdc

# Skew of the strip's own trees below the trunk's taps
TOP_MAX_SKEW := 30

# Tile views from the tile's own flow
TILE_VIEWS ?= $(BUILD_DIR)/tile/views
TOP_TILE_LEF = $(TILE_VIEWS)/carvel_tile.lef
TOP_TILE_SLOW_LIB = $(TILE_VIEWS)/carvel_tile_slow.lib
TOP_TILE_GDS ?= $(BUILD_DIR)/tile/orfs/results/asap7/tile/base/6_final.gds

# Buffers and inverters of the top stay off SLVT, because the eight thousand
# port buffers and the repeaters that placement adds would otherwise pass
# the SLVT share on their own.
TOP_DONT_USE := $(KIT_DONT_USE) BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# Hold repair before routing may use the kit's hold delay cells, which the
# list above keeps from every other step. One such cell stands for two or
# three plain hold buffers where an end misses by more than one buffer's
# delay: the top took 601 hold buffers with them and 730 without (runs P45
# and P44, which differ in this alone).
TOP_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

ORFS_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_GDS=$(abspath $(TOP_TILE_GDS)) TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) \
  CTS_SKEW_ARGS="$(call pnr_skew_bound,$(TOP_MAX_SKEW))" $(ORFS_TOOLS) $(HOLD_REPAIR) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  HOLD_DELAY_CELLS="$(TOP_HOLD_DELAY_CELLS)"

.PHONY: top-views top-ir-estimate top-synth top-floorplan top-place top-report top-picture \
  top-check top-equivalence top-floorplan-check top-check-faults top-ci \
  top-scan top-cts top-grt top-route top-final

# The layout's own copies of the functional constraints, with scan_en free
# and the shift mode's hold on the AXI inputs. Up to routing the copy also
# makes an allowance for estimated wires at the tiles' stream inputs.
TOP_ECO_SDC := $(TOP)/flow/eco.sdc

$(TOP_ECO_SDC): $(TOP_FUNC_SDC) flow/top/shift_paths.sdc
	mkdir -p $(@D)
	grep -q 'set_case_analysis 0 \[get_ports scan_en\]' $<
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	cat flow/top/shift_paths.sdc >> $@

$(TOP_FLOW_SDC): $(TOP_ECO_SDC) flow/top/estimate_hold.sdc
	cat $^ > $@

# IR estimate of the grid
# It runs in OpenROAD itself, because the sign-off's drop check does, and
# the layout tool was seen to feed the grid beyond the bump pins.
TOP_IR_GRID := scripts/ir_estimate.tcl flow/top/outline.tcl flow/top/rows.tcl \
  flow/top/pdn.tcl flow/top/straps.tcl flow/top/pdn_finish.tcl

# With TOP_IR_TILE_LEF empty the tile is drawn at the plan's outline; the
# tile's abstract gives its real M6 pins.
TOP_IR_TILE_LEF ?=

$(TOP)/ir/summary.txt: $(TOP_IR_GRID) $(TOP_IR_TILE_LEF)
	mkdir -p $(@D)
	IR_OUT=$(abspath $(@D)) FLOW_HOME=$(FLOW_HOME) TILE_LEF=$(TOP_IR_TILE_LEF) \
	  openroad -no_init -threads $(THREADS) -exit scripts/ir_estimate.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -5 $(@D)/estimate.log; exit 1; }
	cat $@

top-ir-estimate: $(TOP)/ir/summary.txt

# Synthesis, the tiles as cells of their slow-corner model
$(eval $(call content_stamp,$(TOP)/stamps/synth.sum,\
  $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl flow/common/kit.mk $(TOP_TILE_SLOW_LIB)))

$(TOP)/synth/netlist.v: KIT_SLOW_LIBS += $(abspath $(TOP_TILE_SLOW_LIB))
$(TOP)/synth/netlist.v: $(TOP)/stamps/synth.sum
	$(call synthesize,carvel_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP)/synth)
	python3 flow/common/cell_counts.py $@ $(KIT_LEFS) | tee $(TOP)/synth/counts.txt

top-synth: $(TOP)/synth/netlist.v

# Netlist into the layout database
$(eval $(call content_stamp,$(TOP)/stamps/1_synth.sum,$(TOP)/stamps/synth.sum $(TOP_CONFIG) $(TOP_TILE_LEF) \
  $(TILE_VIEWS)/carvel_tile_fast.lib))

$(TOP_RESULTS)/1_synth.odb: $(TOP)/stamps/1_synth.sum | $(TOP)/synth/netlist.v
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_top) do-1_synth

# Floorplan: outline and pins, scan swap and strip regions, tiles, rows,
# taps and port buffers, power grid and bump pins
$(eval $(call layout_step,top,2_1_floorplan,$(TOP)/stamps/1_synth.sum,\
  flow/top/outline.tcl flow/top/pins.tcl flow/top/floorplan.tcl flow/common/scan_swap.tcl \
  flow/common/neighbour_group.tcl,\
  $(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_RESULTS)/1_synth.odb))
$(eval $(call layout_step,top,2_2_floorplan_macro,$(TOP)/stamps/2_1_floorplan.sum,flow/top/tiles.tcl,\
  $(TOP_RESULTS)/2_2_floorplan_macro.odb,$(TOP_RESULTS)/2_1_floorplan.odb))
$(eval $(call layout_step,top,2_3_floorplan_tapcell,$(TOP)/stamps/2_2_floorplan_macro.sum,\
  flow/top/rows.tcl flow/top/port_buffers.tcl,\
  $(TOP_RESULTS)/2_3_floorplan_tapcell.odb,$(TOP_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call layout_step,top,2_4_floorplan_pdn,$(TOP)/stamps/2_3_floorplan_tapcell.sum,\
  flow/top/pdn.tcl flow/top/straps.tcl flow/top/pdn_finish.tcl,\
  $(TOP_RESULTS)/2_4_floorplan_pdn.odb,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/2_4_floorplan_pdn.sum | $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_top) do-2_floorplan do-2_floorplan.sdc

top-floorplan: $(TOP_RESULTS)/2_1_floorplan.def $(TOP_RESULTS)/2_2_floorplan_macro.def \
  $(TOP_RESULTS)/2_3_floorplan_tapcell.def $(TOP_RESULTS)/2_4_floorplan_pdn.def $(TOP_RESULTS)/2_floorplan.def

# Placement
$(eval $(call layout_step,top,3_1_place_gp_skip_io,$(TOP)/stamps/2_4_floorplan_pdn.sum,,\
  $(TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(TOP_RESULTS)/2_floorplan.odb))
$(eval $(call layout_step,top,3_2_place_iop,$(TOP)/stamps/3_1_place_gp_skip_io.sum,,\
  $(TOP_RESULTS)/3_2_place_iop.odb,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call layout_step,top,3_3_place_gp,$(TOP)/stamps/3_2_place_iop.sum,\
  flow/top/global_place.tcl flow/common/lift_regions.tcl flow/top/scan_stitch.tcl,\
  $(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_RESULTS)/3_2_place_iop.odb))
$(eval $(call layout_step,top,3_4_place_resized,$(TOP)/stamps/3_3_place_gp.sum,,\
  $(TOP_RESULTS)/3_4_place_resized.odb,$(TOP_RESULTS)/3_3_place_gp.odb))
$(eval $(call layout_step,top,3_5_place_dp,$(TOP)/stamps/3_4_place_resized.sum,flow/common/repair.tcl,\
  $(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_RESULTS)/3_4_place_resized.odb))

$(TOP_RESULTS)/3_place.odb: $(TOP)/stamps/3_5_place_dp.sum | $(TOP_RESULTS)/3_5_place_dp.odb
	$(ORFS_top) do-3_place do-3_place.sdc

top-place: $(TOP_RESULTS)/3_3_place_gp.def $(TOP_RESULTS)/3_4_place_resized.def \
  $(TOP_RESULTS)/3_5_place_dp.def $(TOP_RESULTS)/3_place.def $(TOP)/reports/place_timing.rpt $(TOP)/top_place.png

# Scan segments of the strip and lockup latches, stitched at the end of
# global placement
top-scan: $(TOP_RESULTS)/3_3_place_gp.def

# Trunk to the tiles and the strip's trees, then timing repair against the
# port budgets that follow the tree
$(eval $(call layout_step,top,4_1_cts,$(TOP)/stamps/3_5_place_dp.sum,\
  flow/top/clock_trunk.tcl flow/common/repair_settings.tcl flow/common/after_clock_tree.tcl $(TOP_FLOW_SDC) \
  $(HOLD_REPAIR_FILE),\
  $(TOP_RESULTS)/4_1_cts.odb,$(TOP_RESULTS)/3_place.odb))

$(TOP_RESULTS)/4_cts.odb: $(TOP)/stamps/4_1_cts.sum | $(TOP_RESULTS)/4_1_cts.odb
	$(ORFS_top) do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.def $(TOP)/reports/cts_timing.rpt

# Global route, with no signal on M7 over the tiles
$(eval $(call layout_step,top,5_1_grt,$(TOP)/stamps/4_1_cts.sum,\
  flow/top/before_global_route.tcl flow/top/route_layers.tcl flow/common/repair_settings.tcl $(HOLD_REPAIR_FILE),\
  $(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/4_cts.odb))

$(TOP)/reports/congestion.txt: $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	grep -E "GRT-901[01]|^(Layer|M[0-9]|Total) " $(TOP_LOGS)/5_1_grt.log | tail -10 > $@
	cat $@
	! grep "GRT-9010" $@ | grep -qv "all have free tracks"

top-grt: $(TOP_RESULTS)/5_1_grt.def $(TOP)/reports/congestion.txt

# Detailed route, filler cells, final database and GDS
$(eval $(call layout_step,top,5_2_route,$(TOP)/stamps/5_1_grt.sum,,\
  $(TOP_RESULTS)/5_2_route.odb,$(TOP_RESULTS)/5_1_grt.odb))

# Chain ends beside the scan_out ports, then repair on extracted wires and
# fillers, in place of the flow's filler step
# A functional hold session at FF alone comes first. With both corners
# loaded, the port budgets count from the register nearest the mean over
# both corners, and at FF that session read hold at the tiles' scan_in pins
# 4.7 ps better than sign-off, which reads one corner at a time (run P24).
# The functional session with both corners follows, then the shift session,
# which lays fillers.
# The shift session leaves slew and capacitance to the functional one: its
# repair of them buffered the tiles' event outputs, whose setup it times only
# at 10 ns, and took 17 ps from those paths (run P9).
$(eval $(call content_stamp,$(TOP)/stamps/5_3_fillcell.sum,$(TOP)/stamps/5_2_route.sum \
  flow/top/rechain.tcl flow/top/eco.tcl flow/top/route_layers.tcl $(ROUTED_REPAIR) $(TOP_ECO_SDC) $(TOP_SHIFT_SDC)))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP)/stamps/5_3_fillcell.sum | $(TOP_RESULTS)/5_2_route.odb
	rm -f $(TOP_RESULTS)/5_2_rechain.odb $(TOP_RESULTS)/5_2_eco_hold.odb $(TOP_RESULTS)/5_2_eco_func.odb $@
	cp $(TOP_ECO_SDC) $(TOP_RESULTS)/5_2_eco_func.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_RESULTS)/5_2_eco_shift.sdc
	$(ORFS_top) run RUN_SCRIPT=$(abspath flow/top/rechain.tcl) RUN_LOG_NAME_STEM=5_3_rechain \
	  ECO_INPUT=5_2_route.odb ECO_SDC=5_2_eco_func.sdc ECO_OUTPUT=5_2_rechain.odb > /dev/null
	test -f $(TOP_RESULTS)/5_2_rechain.odb || { tail -20 $(TOP_LOGS)/5_3_rechain.log; exit 1; }
	$(ORFS_top) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_hold CORNERS=fast \
	  ECO_INPUT=5_2_rechain.odb ECO_SDC=5_2_eco_func.sdc ECO_OUTPUT=5_2_eco_hold.odb ECO_FILL=0 ECO_LIMITS=0 > /dev/null
	test -f $(TOP_RESULTS)/5_2_eco_hold.odb || { tail -20 $(TOP_LOGS)/5_3_eco_hold.log; exit 1; }
	$(ORFS_top) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_func \
	  ECO_INPUT=5_2_eco_hold.odb ECO_SDC=5_2_eco_func.sdc ECO_OUTPUT=5_2_eco_func.odb ECO_FILL=0 ECO_LIMITS=1 > /dev/null
	test -f $(TOP_RESULTS)/5_2_eco_func.odb || { tail -20 $(TOP_LOGS)/5_3_eco_func.log; exit 1; }
	$(ORFS_top) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_shift \
	  ECO_INPUT=5_2_eco_func.odb ECO_SDC=5_2_eco_shift.sdc ECO_OUTPUT=5_3_fillcell.odb ECO_FILL=1 ECO_LIMITS=0 > /dev/null
	test -f $@ || { tail -20 $(TOP_LOGS)/5_3_eco_shift.log; exit 1; }

$(TOP_RESULTS)/5_route.odb: $(TOP)/stamps/5_3_fillcell.sum | $(TOP_RESULTS)/5_3_fillcell.odb $(TOP)/reports/congestion.txt
	$(ORFS_top) do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.def

$(TOP_RESULTS)/6_final.odb: $(TOP)/stamps/5_3_fillcell.sum | $(TOP_RESULTS)/5_route.odb
	$(ORFS_top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(ORFS_top) do-gds

top-final: $(TOP_RESULTS)/6_final.gds $(TOP)/top_routed.png

# DEF beside each saved stage
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(TOP)/write_def.log 2>&1

# Placed timing at the slow corner with ideal clocks
$(TOP)/reports/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/common/place_report.tcl $(TOP_FUNC_SDC)
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_LIBS="$(KIT_SLOW_LIBS) $(TOP_TILE_SLOW_LIB)" \
	  LAYOUT_RC=$(KIT_DIR)/setRC.tcl REPORT=$@ $(PNR_RUN) flow/common/place_report.tcl > $(TOP)/reports/place_timing.log 2>&1
	cat $@

top-report: $(TOP)/reports/place_timing.rpt

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/top_place.png: $(TOP_RESULTS)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(TOP_TILE_LEF)" \
	  PICTURE_LIBS="$(KIT_SLOW_LIBS) $(TOP_TILE_SLOW_LIB)" PICTURE_DEF=$< PICTURE=$@ \
	  openroad -no_init -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -5 $(TOP)/picture.log; exit 1; }

# Routed top, drawn from the final DEF and cut to 32 colors
$(TOP)/top_routed.png: $(TOP_RESULTS)/6_final.gds flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(TOP_TILE_LEF)" \
	  PICTURE_LIBS="$(KIT_SLOW_LIBS) $(TOP_TILE_SLOW_LIB)" PICTURE_VIEW=routed PICTURE_WIDTH=900 \
	  PICTURE_LAYERS=M2-M7 PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE=$(TOP)/top_routed_full.png \
	  openroad -no_init -exit flow/common/picture.tcl > $(TOP)/picture_routed.log 2>&1 \
	  || { tail -5 $(TOP)/picture_routed.log; exit 1; }
	convert $(TOP)/top_routed_full.png -colors 32 $@

top-picture: $(TOP)/top_place.png $(TOP)/top_routed.png

# CI: constraints of each mode, supplies and tiles after global placement,
# equivalence of that netlist, and the placed top against its floorplan
TOP_LIBS = $(KIT_SLOW_LIBS) $(TOP_TILE_SLOW_LIB)

$(TOP)/ci/func_checks.log $(TOP)/ci/shift_checks.log: $(TOP)/ci/%_checks.log: \
  $(TOP_RESULTS)/3_3_place_gp.odb constraints/carvel_top/%.sdc flow/common/layout_checks.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=constraints/carvel_top/$*.sdc LAYOUT_LIBS="$(TOP_LIBS)" \
	  $(if $(filter func,$*),LAYOUT_NETLIST=$(TOP)/ci/3_3_place_gp.v) \
	  $(PNR_RUN) flow/common/layout_checks.tcl > $@.new 2>&1 || { grep -E "^(Check|Error|  )" $@.new; exit 1; }
	mv $@.new $@
	grep -E "^Check" $@

top-check: $(TOP)/ci/func_checks.log $(TOP)/ci/shift_checks.log

top-equivalence: $(TOP)/ci/func_checks.log
	$(call equivalence,carvel_top,$(TOP_RTL),$(TOP)/ci/3_3_place_gp.v,$(TOP)/ci/equivalence,$(TOP)/synth/stages,scan_out carvel_tile:scan_in DLLx1_ASAP7_75t_R=BUFx2_ASAP7_75t_R,$(TOP_TILE_SLOW_LIB))

top-floorplan-check: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP)/ci
	LAYOUT_ODB=$< $(PNR_RUN) scripts/check_top_floorplan.tcl > $(TOP)/ci/floorplan.log 2>&1 \
	  || { grep -E "^(Check|Error)" $(TOP)/ci/floorplan.log; exit 1; }
	grep -E "^Check" $(TOP)/ci/floorplan.log

# Each check must also fail on a database given a fault of its kind.
top-check-faults: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP)/ci
	LAYOUT_ODB=$(TOP_RESULTS)/3_3_place_gp.odb LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_LIBS="$(TOP_LIBS)" CHECK_SELF_TEST=1 \
	  $(PNR_RUN) flow/common/layout_checks.tcl > $(TOP)/ci/layout_faults.log 2>&1 \
	  || { grep -E "^(Check|Error)" $(TOP)/ci/layout_faults.log; exit 1; }
	grep -E "^(Check|Self-test)" $(TOP)/ci/layout_faults.log
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SELF_TEST=1 \
	  $(PNR_RUN) scripts/check_top_floorplan.tcl > $(TOP)/ci/floorplan_faults.log 2>&1 \
	  || { grep -E "^(Check|Error)" $(TOP)/ci/floorplan_faults.log; exit 1; }
	grep -E "^(Check|Self-test)" $(TOP)/ci/floorplan_faults.log

top-ci: top-check top-equivalence top-floorplan-check top-check-faults $(TOP_RESULTS)/3_3_place_gp.def

# Timing at both corners after the tree, with insertion and skew
TOP_STAGE_REPORT = LAYOUT_SLOW_LIBS="$(KIT_SLOW_LIBS) $(TILE_VIEWS)/carvel_tile_slow.lib" \
  LAYOUT_FAST_LIBS="$(KIT_FAST_LIBS) $(TILE_VIEWS)/carvel_tile_fast.lib" \
  LAYOUT_RC=flow/common/layer_rc.tcl PLATFORM_DIR=$(KIT_DIR) $(PNR_RUN) flow/common/stage_report.tcl

$(TOP)/reports/cts_timing.rpt: $(TOP_RESULTS)/4_cts.odb flow/common/stage_report.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TOP_RESULTS)/4_cts.sdc REPORT=$@ $(TOP_STAGE_REPORT) > $(@D)/cts_timing.log 2>&1 \
	  || { tail -5 $(@D)/cts_timing.log; exit 1; }
	head -8 $@

# Abstract and timing views of the routed top for chip integration, written
# as the tile's are: one corner a session, from constraints without
# set_driving_cell, with each tile linked by its model of the same corner.
$(TOP)/views/carvel_top.lef: $(TOP_RESULTS)/6_final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_LEF=$@ $(PNR_RUN) flow/common/abstract.tcl > $(TOP)/views/abstract.log 2>&1
	python3 scripts/view_header.py $@ "make top-views from the routed top"

$(TOP)/views/func_views.sdc: $(TOP_FUNC_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

TOP_MODELS := $(foreach corner,slow typical fast,$(TOP)/views/carvel_top_$(corner).lib)

$(TOP_MODELS): $(TOP)/views/carvel_top_%.lib: \
  $(TOP_RESULTS)/6_final.odb $(TOP)/views/func_views.sdc flow/common/timing_model.tcl
	LAYOUT_ODB=$< LAYOUT_SDC=$(TOP)/views/func_views.sdc \
	  LAYOUT_LIBS="$(TILE_CORNER_LIBS_$*) $(TILE_VIEWS)/carvel_tile_$*.lib" \
	  LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef LAYOUT_MODEL=$@ LAYOUT_MODEL_NAME=carvel_top_$* \
	  $(PNR_RUN) flow/common/timing_model.tcl > $(TOP)/views/$*.log 2>&1 \
	  || { tail -5 $(TOP)/views/$*.log; exit 1; }
	python3 scripts/view_header.py $@ "make top-views from the routed top at the $* corner"

top-views: $(TOP)/views/carvel_top.lef $(TOP_MODELS)

# Hold slack of the stream bits before the repair after routing, in both
# modes at FF
TOP_STREAM_HOLD := $(TOP)/reports/stream_hold

top-stream-hold: $(TOP_RESULTS)/5_2_rechain.odb
	mkdir -p $(TOP_STREAM_HOLD)
	for mode in func shift; do \
	  $(ORFS_top) run CORNERS=fast RUN_SCRIPT=$(abspath flow/top/stream_hold.tcl) RUN_LOG_NAME_STEM=stream_hold_$$mode \
	    REPORT_INPUT=5_2_rechain.odb REPORT_SDC=5_2_eco_$$mode.sdc REPORT_CORNER=fast REPORT_HOLD_MARGIN=5 \
	    REPORT_OUT=$(abspath $(TOP_STREAM_HOLD))/$$mode > /dev/null \
	  && cat $(TOP_STREAM_HOLD)/$$mode.txt || { tail -20 $(TOP_LOGS)/stream_hold_$$mode.log; exit 1; }; \
	done

# The top again with one strip delay buffer more and one fewer, each in a
# build folder of its own on this build's tile views, to show how far the
# hold repair moves with the clock
TOP_ROBUST_DELAYS ?= 6 8
TOP_ROBUST := $(BUILD_DIR)/robust

top-robustness: $(TOP_RESULTS)/6_final.def
	for delay in $(TOP_ROBUST_DELAYS); do \
	  dir=$(TOP_ROBUST)/strip_$$delay; \
	  mkdir -p $$dir; \
	  $(MAKE) --no-print-directory BUILD_DIR=$$dir TOP_STRIP_DELAY=$$delay TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	    TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) top-final top-stream-hold > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	done
	for dir in $(TOP) $(foreach delay,$(TOP_ROBUST_DELAYS),$(TOP_ROBUST)/strip_$(delay)/top); do \
	  echo "$$dir:"; \
	  python3 scripts/hold_buffers.py top $$dir/orfs/results/asap7/top/base/6_final.v || exit 1; \
	  cat $$dir/reports/stream_hold/func.txt $$dir/reports/stream_hold/shift.txt; \
	done
