# Shoreline-MVU implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/platform.mk

export FLOW_DIR := flow
BUILD := build

OPENROAD_RUN := openroad -no_splash -exit -threads $(THREADS)
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $(THREADS)
PYTHON_EXE ?= python3

# openroad on a script, with its log and run time, and the end of the log on failure
run_openroad = /usr/bin/time -f '$(basename $(notdir $(2))) %e s' -a -o $(dir $(2))times.txt \
	$(OPENROAD_RUN) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: all ci tile tile-route tile-views ci-flow check-floorplan clean-tile FORCE
all: tile-views

# ---------------------------------------------------------------------------
# mvu_tile

TILE := $(BUILD)/mvu_tile
VIEWS := $(TILE)/views
TILE_RTL := rtl/mvu_tile.v rtl/mvu_multiples.v rtl/mvu_lane.v rtl/mvu_acc_file.v \
	rtl/mvu_clock_gate.v rtl/mvu_fp_lzc.v
TILE_SDC := constraints/mvu_tile.sdc

TILE_KEEP := mvu_lane mvu_acc_file mvu_multiples mvu_clock_gate
CLOCK_PERIOD := 1176
# Release 1.0's outline started at the specification's 62% (59.616 x 83.700 um core).
# Release 1.1 starts at 70% on the same 3,094.9 um2 of cells, scan flops included.
# (TILE_CORE empty: derive the core from the netlist again)
TILE_UTILIZATION ?= 0.70
TILE_ASPECT := 1.4
TILE_CORE ?= 56.160 78.570
PLACE_DENSITY ?= 0.78
LOOP_REGION_DENSITY ?= 0.72
SCAN_CHAINS := 8
SCAN_MAX_LENGTH := 500

# the accumulate loop's registers (L1 to L3 and the file), and the add stage's within a lane
LOOP_REGISTERS := lanes*.lane/l1_* lanes*.lane/l2_* lanes*.lane/l3_* lanes*.lane/file/entry*
ADD_REGISTERS := l2_magnitude*

export SDC := $(TILE_SDC)
export REPORT_DIR = $(TILE)/reports
export SCAN_CHAINS SCAN_MAX_LENGTH PLACE_DENSITY LOOP_REGION_DENSITY TILE_UTILIZATION TILE_ASPECT TILE_CORE
export LOOP_REGISTERS ADD_REGISTERS
export LANES := 4

tile: $(TILE)/5_place.odb
tile-route: $(TILE)/final.gds $(TILE)/final.png
tile-views: $(VIEWS)/mvu_tile.lef $(VIEWS)/mvu_tile_ss.lib $(VIEWS)/mvu_tile_ff.lib

# A stage's stamp holds the hash of its inputs and settings and is rewritten only when
# that changes, so a stage is redone on new content and never on a new date alone.
$(TILE)/stamps/%: FORCE
	@STAMP_SETTINGS='$(STAMP_SETTINGS)' flow/stamp.sh $@ $(STAMP_INPUTS)

OPENROAD_SCRIPTS := flow/platform.tcl flow/settings.tcl flow/platform.mk

# 1. synthesis
$(TILE)/stamps/1_synth: STAMP_INPUTS = $(TILE_RTL) flow/synth.tcl flow/abc_delay.script flow/platform.mk
$(TILE)/stamps/1_synth: STAMP_SETTINGS = $(LANES) $(TILE_KEEP) $(CLOCK_PERIOD) $(DONT_USE_SYNTH)
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	mkdir -p $(TILE)/logs $(REPORT_DIR)
	DESIGN=mvu_tile RTL_FILES='$(TILE_RTL)' SYNTH_PARAMS='LANES=$(LANES)' KEEP_MODULES='$(TILE_KEEP)' \
	CLOCK_PERIOD=$(CLOCK_PERIOD) OUT_DIR=$(TILE) NETLIST=$@.tmp \
	/usr/bin/time -f '1_synth %e s' -a -o $(TILE)/logs/times.txt \
	yosys -q -l $(TILE)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	mv $@.tmp $@
	grep -A4 'Chip area for top module' $(REPORT_DIR)/synth_stat.txt

# 2. floorplan and scan flops
$(TILE)/stamps/2_floorplan: $(TILE)/1_synth.v
$(TILE)/stamps/2_floorplan: STAMP_INPUTS = $(TILE)/1_synth.v flow/tile_floorplan.tcl flow/scan_swap.tcl $(OPENROAD_SCRIPTS)
$(TILE)/stamps/2_floorplan: STAMP_SETTINGS = $(TILE_UTILIZATION) $(TILE_ASPECT) $(TILE_CORE)
$(TILE)/2_floorplan.odb: $(TILE)/stamps/2_floorplan
	NETLIST=$(TILE)/1_synth.v OUT_DB=$@ $(call run_openroad,flow/tile_floorplan.tcl,$(TILE)/logs/2_floorplan.log)
	cat $(REPORT_DIR)/2_floorplan.txt

# 3. power grid
$(TILE)/stamps/3_pdn: $(TILE)/2_floorplan.odb
$(TILE)/stamps/3_pdn: STAMP_INPUTS = $(TILE)/2_floorplan.odb flow/tile_pdn.tcl flow/supply_pins.tcl $(OPENROAD_SCRIPTS)
$(TILE)/3_pdn.odb: $(TILE)/stamps/3_pdn
	IN_DB=$(TILE)/2_floorplan.odb OUT_DB=$@ $(call run_openroad,flow/tile_pdn.tcl,$(TILE)/logs/3_pdn.log)

# 4. pins, global placement and scan chains
$(TILE)/stamps/4_global_place: $(TILE)/3_pdn.odb
$(TILE)/stamps/4_global_place: STAMP_INPUTS = $(TILE)/3_pdn.odb flow/tile_global_place.tcl flow/scan_stitch.tcl \
	flow/clock_port.tcl flow/constraints.tcl flow/tile_report.tcl $(TILE_SDC) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/4_global_place: STAMP_SETTINGS = $(PLACE_DENSITY) $(LOOP_REGION_DENSITY) $(LANES) \
	$(ADD_REGISTERS) $(SCAN_CHAINS) $(SCAN_MAX_LENGTH)
$(TILE)/4_global_place.odb: $(TILE)/stamps/4_global_place
	IN_DB=$(TILE)/3_pdn.odb OUT_DB=$@ $(call run_openroad,flow/tile_global_place.tcl,$(TILE)/logs/4_global_place.log)
	cat $(REPORT_DIR)/4_global_place.txt

# 5. repair and detailed placement
$(TILE)/stamps/5_place: $(TILE)/4_global_place.odb
$(TILE)/stamps/5_place: STAMP_INPUTS = $(TILE)/4_global_place.odb flow/tile_place.tcl flow/constraints.tcl \
	flow/tile_report.tcl flow/file_distance.tcl flow/tile_image.tcl $(TILE_SDC) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/5_place: STAMP_SETTINGS = $(LANES) $(LOOP_REGISTERS) $(ADD_REGISTERS)
$(TILE)/5_place.odb: $(TILE)/stamps/5_place
	IN_DB=$(TILE)/4_global_place.odb OUT_DB=$@ $(call run_openroad,flow/tile_place.tcl,$(TILE)/logs/5_place.log)
	IN_DB=$@ IMAGE=$(TILE)/5_place.png $(OPENROAD_GUI) flow/tile_image.tcl > $(TILE)/logs/5_place_image.log 2>&1
	cat $(REPORT_DIR)/5_place.txt

# 6. clock tree, and repair at SS and FF
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# hold margin in ps: a tile's hold reads 4 to 6 ps worse inside the top than alone
HOLD_MARGIN := 10
export CTS_ROOT_BUFFER CTS_BUFFERS HOLD_MARGIN

TILE_TIMING_SCRIPTS := flow/tile_corners.tcl flow/timing.tcl flow/constraints.tcl $(TILE_SDC)

$(TILE)/stamps/6_cts: $(TILE)/5_place.odb
$(TILE)/stamps/6_cts: STAMP_INPUTS = $(TILE)/5_place.odb flow/tile_cts.tcl $(TILE_TIMING_SCRIPTS) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/6_cts: STAMP_SETTINGS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(HOLD_MARGIN) $(LOOP_REGISTERS)
$(TILE)/6_cts.odb: $(TILE)/stamps/6_cts
	IN_DB=$(TILE)/5_place.odb OUT_DB=$@ $(call run_openroad,flow/tile_cts.tcl,$(TILE)/logs/6_cts.log)
	cat $(REPORT_DIR)/6_cts.txt

# 7. global route, and repair on its parasitics
ROUTING_ADJUSTMENT := 0.25
# slew margin in percent: global-route wires read the widest nets 20% below their extraction
SLEW_MARGIN := 20
export ROUTING_ADJUSTMENT SLEW_MARGIN
export TILE_DIR := $(TILE)

$(TILE)/stamps/7_grt: $(TILE)/6_cts.odb
$(TILE)/stamps/7_grt: STAMP_INPUTS = $(TILE)/6_cts.odb flow/tile_grt.tcl $(TILE_TIMING_SCRIPTS) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/7_grt: STAMP_SETTINGS = $(ROUTING_ADJUSTMENT) $(SLEW_MARGIN) $(HOLD_MARGIN) $(LOOP_REGISTERS)
$(TILE)/7_grt.odb: $(TILE)/stamps/7_grt
	IN_DB=$(TILE)/6_cts.odb OUT_DB=$@ $(call run_openroad,flow/tile_grt.tcl,$(TILE)/logs/7_grt.log)
	cat $(REPORT_DIR)/7_grt.txt

# 8. detailed route
ROUTE_ITERATIONS := 64
export ROUTE_ITERATIONS

$(TILE)/stamps/8_route: $(TILE)/7_grt.odb
$(TILE)/stamps/8_route: STAMP_INPUTS = $(TILE)/7_grt.odb flow/tile_route.tcl flow/tile_corners.tcl \
	flow/constraints.tcl $(TILE_SDC) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/8_route: STAMP_SETTINGS = $(ROUTE_ITERATIONS)
$(TILE)/8_route.odb: $(TILE)/stamps/8_route
	IN_DB=$(TILE)/7_grt.odb OUT_DB=$@ $(call run_openroad,flow/tile_route.tcl,$(TILE)/logs/8_route.log)

# 8.1 dead scan tie-offs removed from the routed database
$(TILE)/stamps/8_cleanup: $(TILE)/8_route.odb
$(TILE)/stamps/8_cleanup: STAMP_INPUTS = $(TILE)/8_route.odb flow/tile_cleanup.tcl
$(TILE)/8_cleanup.odb: $(TILE)/stamps/8_cleanup
	IN_DB=$(TILE)/8_route.odb OUT_DB=$@ $(call run_openroad,flow/tile_cleanup.tcl,$(TILE)/logs/8_cleanup.log)

# 9. fill, final database, DEF, netlist, SPEF and GDS
TILE_FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
TILE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TILE_FINAL := $(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef

$(TILE)/stamps/9_final: $(TILE)/8_cleanup.odb
$(TILE)/stamps/9_final: STAMP_INPUTS = $(TILE)/8_cleanup.odb flow/finish.tcl flow/tile_gds.py \
	$(TILE_TIMING_SCRIPTS) $(OPENROAD_SCRIPTS)
$(TILE)/stamps/9_final: STAMP_SETTINGS = $(TILE_FILL) $(TILE_GDS_CELLS) $(LOOP_REGISTERS)
$(TILE_FINAL) &: $(TILE)/stamps/9_final
	LEVEL=tile IN_DB=$(TILE)/8_cleanup.odb OUT_DB=$(TILE)/final.odb OUT_DEF=$(TILE)/final.def OUT_NETLIST=$(TILE)/final.v \
	OUT_SPEF=$(TILE)/final.spef FILL_CELLS='$(TILE_FILL)' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(call run_openroad,flow/finish.tcl,$(TILE)/logs/9_final.log)
	cat $(REPORT_DIR)/9_final.txt
$(TILE)/final.gds: $(TILE)/final.def
	DESIGN=mvu_tile DEF=$< GDS=$@ CELL_GDS='$(TILE_GDS_CELLS)' \
	$(PYTHON_EXE) flow/tile_gds.py > $(TILE)/logs/9_gds.log 2>&1 || { cat $(TILE)/logs/9_gds.log; exit 1; }
	tail -1 $(TILE)/logs/9_gds.log
$(TILE)/final.png: $(TILE)/final.odb flow/tile_routed_image.tcl
	IN_DB=$< IMAGE=$@ $(OPENROAD_GUI) flow/tile_routed_image.tcl > $(TILE)/logs/9_image.log 2>&1

# 10. views for the top, one corner a session, from the routed tile
$(TILE)/stamps/10_views: $(TILE)/final.odb
# Set here, because a stamp would otherwise take the settings of whichever stage asked for it.
$(TILE)/stamps/10_views: STAMP_SETTINGS =
$(TILE)/stamps/10_views: STAMP_INPUTS = $(TILE)/final.odb $(TILE)/final.spef flow/tile_views.tcl flow/views_liberty.tcl flow/constraints.tcl $(TILE_SDC) \
	$(OPENROAD_SCRIPTS)
$(VIEWS)/mvu_tile.lef $(VIEWS)/mvu_tile_ss.lib $(VIEWS)/mvu_tile_ff.lib &: $(TILE)/stamps/10_views
	mkdir -p $(VIEWS)
	IN_DB=$(TILE)/final.odb SPEF=$(TILE)/final.spef CORNER=SS LIBERTY=$(VIEWS)/mvu_tile_ss.lib LEF=$(VIEWS)/mvu_tile.lef \
	TILE_VIEWS=1 $(call run_openroad,flow/tile_views.tcl,$(TILE)/logs/10_views_ss.log)
	IN_DB=$(TILE)/final.odb SPEF=$(TILE)/final.spef CORNER=FF LIBERTY=$(VIEWS)/mvu_tile_ff.lib \
	TILE_VIEWS=1 $(call run_openroad,flow/tile_views.tcl,$(TILE)/logs/10_views_ff.log)
	cat $(REPORT_DIR)/10_views_SS.txt $(REPORT_DIR)/10_views_FF.txt

# typical view, for the top's power at TT
# Its stage is apart from the SS and FF views, so that they keep their stamp.
export LIBS_TT_LVT := $(call asap7_libs,L,TT)
export LIBS_TT_SLVT := $(call asap7_libs,SL,TT)
tile-views: $(VIEWS)/mvu_tile_tt.lib
$(TILE)/stamps/10_views_tt: $(TILE)/final.odb
$(TILE)/stamps/10_views_tt: STAMP_SETTINGS =
$(TILE)/stamps/10_views_tt: STAMP_INPUTS = $(TILE)/final.odb $(TILE)/final.spef flow/tile_views.tcl flow/views_liberty.tcl flow/constraints.tcl \
	$(TILE_SDC) $(OPENROAD_SCRIPTS)
$(VIEWS)/mvu_tile_tt.lib: $(TILE)/stamps/10_views_tt
	mkdir -p $(VIEWS)
	IN_DB=$(TILE)/final.odb SPEF=$(TILE)/final.spef CORNER=TT LIBERTY=$@ \
	TILE_VIEWS=1 $(call run_openroad,flow/tile_views.tcl,$(TILE)/logs/10_views_tt.log)
	cat $(REPORT_DIR)/10_views_TT.txt

# checks
check-floorplan: $(TILE)/4_global_place.odb
	FLOORPLAN_DB=$(TILE)/2_floorplan.odb PLACED_DB=$(TILE)/4_global_place.odb \
	$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

ci-flow: check-floorplan

# landing checks
ci:
	bash scripts/ci.sh

clean-tile:
	rm -rf $(TILE)

FORCE:

include flow/top.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/analyses.mk
