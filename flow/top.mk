# mvu_top from synthesis to GDS

OPENROAD ?= openroad
TOP_DIR ?= build/mvu_top
TOP_REPORTS = $(TOP_DIR)/reports
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC := constraints/mvu_top.sdc

# macro views
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_LEF ?= build/mvu_tile/views/mvu_tile.lef
TILE_LIB_SS ?= build/mvu_tile/views/mvu_tile_ss.lib
TILE_LIB_FF ?= build/mvu_tile/views/mvu_tile_ff.lib

# floorplan (um)
TOP_TILE_CHANNEL ?= 4.32
# bus band above and below the SRAMs: over an SRAM only M6 runs east-west, and
# with 10.26 um bands the 1.1 spine overflowed there (top_17)
TOP_SPINE_BAND ?= 12.15
TOP_SRAM_CHANNEL ?= 14.04
TOP_WEST_PORT_BAND ?= 15.66
TOP_ACTIVATION_GAP ?= 16.74
TOP_EAST_WIDTH ?= 20.0
TOP_SRAM_BACK_GAP ?= 4.32
# die area of release 1.1 (um2)
TOP_AREA_TARGET ?= 116100
TOP_MACRO_HALO ?= 1.08
# The grid's halo around an SRAM is one row short of the row halo, so the
# first rail beside the SRAM keeps its vias.
TOP_SRAM_HALO ?= 0.81
# The grid keeps the same halo round a tile, so that no M6 strap or M5 strap end
# lies within a few tracks of the tile's pins (top_07's detailed route stalled
# on seven such spacing faults along the row-0 tiles' spine edge).
TOP_TILE_PDN_HALO ?= 0.81
TOP_ROW_MIN_WIDTH ?= 14.0
TOP_TAP_CELL ?= TAPCELL_ASAP7_75t_L
TOP_PORT_REGISTERS ?= *_port_q*
TOP_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
# core reset synchronizer, on the spine axis at this fraction of the width
TOP_RESET_SYNC ?= u_core_reset_sync*
TOP_RESET_SYNC_FRACTION ?= 0.4
# edge of the clk pin: west, beside rst_n on the spine axis, or north, over
# the channel between the middle two tiles of the north row
TOP_CLK_EDGE ?= west

# power grid (um)
TOP_M5_PITCH ?= 2.7
TOP_M6_PITCH ?= 2.7
TOP_M7_PITCH ?= 5.4
TOP_M8_PITCH ?= 6.4
TOP_M9_PITCH ?= 6.4

# placement
TOP_PLACE_DENSITY ?= 0.6
SCAN_MAX_LENGTH ?= 500

# clock tree and repair
TOP_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
TOP_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# delay buffer ahead of the early tree, and its step (ps)
TOP_CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
TOP_CTS_DELAY_STEP ?= 16
# port register offset from the mean arrival that the tree stage corrects (ps)
TOP_PORT_SKEW ?= 20
# how far ahead of the mean the input port registers are aimed (ps): the
# sign-off window of 58.8 ps less the port branch's own spread (about 28 ps at
# SS), less a few ps for the detailed route's shift
TOP_PORT_INPUT_EARLY ?= 25
# input port registers that the tree leaves late of their aim move to clock
# branches of their own (flow/top_port_gates.tcl) with 1. top_19 so put the 60
# scan_in port registers that top_18 (0) left 61.9 ps late inside sign-off's
# window, and its clock pin slew passes at TT where top_18's did not.
TOP_PORT_BRANCHES ?= 1
# least hold slack at FF (ps), before hold repair, that an input port register
# moved onto its own branch leaves on the paths that it launches
TOP_PORT_FOLLOWER_MARGIN ?= 10
# port register offset from the mean that the balance stage corrects on its
# global route, tighter than the 58.8 ps window for the detailed route's shift (ps)
TOP_GRT_PORT_SKEW ?= 30
# repair rounds of the routed-database ECO (flow/top_eco.tcl), which routes
# the touched nets again and keeps every other wire
TOP_ECO_ROUNDS ?= 1
# hold margin of the ECO's repair (ps), and its slew margin (percent)
# The route from the guides after the repair moved top_13's worst hold endpoint
# by 13.3 ps, so a 10 ps margin left it at -3.3 ps. At 15 ps top_14's moved by
# 18.2 ps to -3.2 ps, with about 1,000 more hold cells. Either way the last ECO
# repairs the few endpoints left, so the margin is back at 10.
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SLEW_MARGIN ?= 20
# the ECO's route: guides (every signal wire removed, routed from the guides)
# or incremental (the router's ECO mode, which keeps the untouched nets' wires)
TOP_ECO_ROUTE ?= guides
# clock slew (ps) at SS that a port register's clock pin or a moved tree
# buffer may reach: the limit is 60 ps at TT, and SS reads about 1.3 times TT
# on the tile's clock pins (1.28 to 1.39 on those sampled after its tree)
TOP_PORT_CLOCK_SLEW ?= 75
# repeater between a moved tree buffer and the earlier net that it takes
TOP_PORT_CLOCK_REPEATER ?= BUFx8_ASAP7_75t_L
# registers that one leaf of the tree may take from another
TOP_PORT_LEAF_ADD ?= 3
# widest span (um) of the sinks of one clock leaf, either way
# A leaf is routed on the signal layers. At 46 ohm/um and 0.18 fF/um on M2, a
# buffer at the centre of 20 sinks 20 um apart reaches its farthest pin with
# about 20 ps of wire delay (Elmore), against about 45 ps at 40 um.
TOP_CTS_LEAF_SPAN ?= 20
# tile tree buffer, and the repeater spacing of its wires (um)
TOP_CTS_TILE_BUFFER ?= BUFx16f_ASAP7_75t_L
TOP_CTS_TRUNK_STEP ?= 60
# how far ahead of its target a tile branch is aimed at the tree stage, in ps
# for every 100 um of branch
TOP_TILE_CLOCK_EARLY ?= 8
# hold margin in ps, for the routed parasitics
TOP_HOLD_MARGIN ?= 10
# slew margin (percent) of the global route's repair, for the routed wires
TOP_GRT_SLEW_MARGIN ?= 25
# ceiling on repair buffers, in percent of the cells
TOP_HOLD_BUFFER_PERCENT ?= 40
# delay cells for hold repair
TOP_HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
TOP_ROUTING_ADJUSTMENT ?= 0.25
TOP_ROUTE_ITERATIONS ?= 64
TOP_FILL ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# bumps (um)
BUMP_PITCH ?= 50
BUMP_PAD ?= 16
BUMP_LAYER ?= M9

TOP_ENV = FLOW_DIR=$(CURDIR)/flow TOP_DIR=$(TOP_DIR) TOP_REPORTS=$(TOP_REPORTS) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	TOP_TILE_CHANNEL=$(TOP_TILE_CHANNEL) TOP_SPINE_BAND=$(TOP_SPINE_BAND) \
	TOP_SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) TOP_WEST_PORT_BAND=$(TOP_WEST_PORT_BAND) \
	TOP_ACTIVATION_GAP=$(TOP_ACTIVATION_GAP) TOP_EAST_WIDTH=$(TOP_EAST_WIDTH) TOP_SRAM_BACK_GAP=$(TOP_SRAM_BACK_GAP) \
	TOP_MACRO_HALO=$(TOP_MACRO_HALO) TOP_SRAM_HALO=$(TOP_SRAM_HALO) TOP_TILE_PDN_HALO=$(TOP_TILE_PDN_HALO) \
	TOP_ROW_MIN_WIDTH=$(TOP_ROW_MIN_WIDTH) TOP_TAP_CELL=$(TOP_TAP_CELL) \
	TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' TOP_PORT_BUFFER=$(TOP_PORT_BUFFER) \
	TOP_RESET_SYNC='$(TOP_RESET_SYNC)' TOP_RESET_SYNC_FRACTION=$(TOP_RESET_SYNC_FRACTION) TOP_CLK_EDGE=$(TOP_CLK_EDGE) \
	TOP_M5_PITCH=$(TOP_M5_PITCH) TOP_M6_PITCH=$(TOP_M6_PITCH) TOP_M7_PITCH=$(TOP_M7_PITCH) \
	TOP_M8_PITCH=$(TOP_M8_PITCH) TOP_M9_PITCH=$(TOP_M9_PITCH) \
	TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
	TOP_CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) TOP_CTS_BUFFERS='$(TOP_CTS_BUFFERS)' \
	TOP_CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) TOP_CTS_DELAY_STEP=$(TOP_CTS_DELAY_STEP) \
	TOP_CTS_TILE_BUFFER=$(TOP_CTS_TILE_BUFFER) TOP_CTS_TRUNK_STEP=$(TOP_CTS_TRUNK_STEP) \
	TOP_TILE_CLOCK_EARLY=$(TOP_TILE_CLOCK_EARLY) \
	TOP_PORT_SKEW=$(TOP_PORT_SKEW) TOP_PORT_INPUT_EARLY=$(TOP_PORT_INPUT_EARLY) TOP_PORT_BRANCHES=$(TOP_PORT_BRANCHES) TOP_PORT_FOLLOWER_MARGIN=$(TOP_PORT_FOLLOWER_MARGIN) TOP_PORT_LEAF_ADD=$(TOP_PORT_LEAF_ADD) TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_ROUTE=$(TOP_ECO_ROUTE) TOP_GRT_PORT_SKEW=$(TOP_GRT_PORT_SKEW) TOP_PORT_CLOCK_SLEW=$(TOP_PORT_CLOCK_SLEW) TOP_PORT_CLOCK_REPEATER=$(TOP_PORT_CLOCK_REPEATER) \
	TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_GRT_SLEW_MARGIN=$(TOP_GRT_SLEW_MARGIN) TOP_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) TOP_HOLD_CELLS='$(TOP_HOLD_CELLS)' TOP_CTS_LEAF_SPAN=$(TOP_CTS_LEAF_SPAN) \
	TOP_ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) TOP_FILL='$(TOP_FILL)'

# Run one stage script with its log under logs/, showing the end of the log
# on failure: $(1) script, $(2) log name, $(3) extra environment.
define top_stage
	@mkdir -p $(TOP_REPORTS) $(TOP_DIR)/logs
	@echo "== mvu_top $(2)"
	@$(TOP_ENV) $(3) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/$(1).tcl \
		> $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: synth-top top-floorplan top-pins top-pdn top-place top-congestion top-power-sources top-image \
	top-cts top-grt top-route top-eco top-reroute top-last-eco top-swap top-final top-gds top-routed-image top top-hold-groups

top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pins: $(TOP_DIR)/2_2_pins.odb
top-pdn: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-congestion: $(TOP_REPORTS)/3_congestion.txt
top-power-sources: scripts/power_sources.toml
top-image: runs/top_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_grt.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/6_1_eco.odb
top-reroute: $(TOP_DIR)/6_2_reroute.odb
top-last-eco: $(TOP_DIR)/6_3_eco.odb
top-swap: $(TOP_DIR)/6_4_swap.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-routed-image: runs/top_routed.png
top: top-gds top-routed-image

# Each stage keeps a stamp of its inputs and settings, as the tile's do.
$(TOP_DIR)/stamps/%: FORCE
	@STAMP_SETTINGS='$(STAMP_SETTINGS)' flow/stamp.sh $@ $(STAMP_INPUTS)

# synthesis, with the tiles and SRAMs as black boxes
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x64.v
TOP_BLACKBOX_PARAMS := LANES TILE_CHAINS index ADDR_WIDTH BITS WORD_DEPTH corrupt_mem_on_X_p
$(TOP_DIR)/stamps/1_synth: STAMP_INPUTS = $(TOP_RTL) flow/synth.tcl flow/abc_delay.script flow/platform.mk
$(TOP_DIR)/stamps/1_synth: STAMP_SETTINGS = $(CLOCK_PERIOD) $(DONT_USE_SYNTH) $(TOP_BLACKBOX_PARAMS)
$(TOP_NETLIST): $(TOP_DIR)/stamps/1_synth
	@mkdir -p $(TOP_DIR)/logs $(TOP_REPORTS)
	@echo "== mvu_top 1_synth"
	DESIGN=mvu_top RTL_FILES='$(TOP_RTL) $(SRAM_MODEL)' SYNTH_BLACKBOXES='mvu_tile fakeram_256x64' \
	SYNTH_BLACKBOX_PARAMS='$(TOP_BLACKBOX_PARAMS)' CLOCK_PERIOD=$(CLOCK_PERIOD) OUT_DIR=$(TOP_DIR) \
	NETLIST=$@.tmp REPORT_DIR=$(TOP_REPORTS) \
	yosys -q -l $(TOP_DIR)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	@! grep -q '#(' $@.tmp || { echo "parameters left on a black box in $@"; exit 1; }
	mv $@.tmp $@
	@grep -B3 -A1 'Chip area for module' $(TOP_REPORTS)/synth_stat.txt

synth-top: $(TOP_NETLIST)

TOP_SCRIPTS := flow/top_libs.tcl flow/constraints.tcl flow/platform.mk
TOP_TIMING_SCRIPTS := flow/top_corners.tcl flow/timing.tcl flow/top_report.tcl flow/top_port_registers.tcl \
	flow/constraints.tcl \
	$(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) flow/platform.mk

# floorplan, scan flops, macros, rows and taps
$(TOP_DIR)/stamps/2_1_floorplan: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB_SS)
$(TOP_DIR)/stamps/2_1_floorplan: STAMP_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB_SS) \
	$(SRAM_LEF) flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/stamps/2_1_floorplan: STAMP_SETTINGS = $(TOP_TILE_CHANNEL) $(TOP_SPINE_BAND) $(TOP_SRAM_CHANNEL) \
	$(TOP_WEST_PORT_BAND) $(TOP_ACTIVATION_GAP) $(TOP_EAST_WIDTH) $(TOP_SRAM_BACK_GAP) $(TOP_MACRO_HALO) $(TOP_ROW_MIN_WIDTH) \
	$(TOP_TAP_CELL)
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/2_1_floorplan
	$(call top_stage,top_floorplan,2_1_floorplan)
	@head -6 $(TOP_REPORTS)/2_floorplan.txt

# pins, port registers and tie cells
$(TOP_DIR)/stamps/2_2_pins: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_2_pins: STAMP_INPUTS = $(TOP_DIR)/2_1_floorplan.odb flow/top_pins.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/stamps/2_2_pins: STAMP_SETTINGS = $(TOP_PORT_REGISTERS) $(TOP_RESET_SYNC) $(TOP_RESET_SYNC_FRACTION) $(TOP_CLK_EDGE)
$(TOP_DIR)/2_2_pins.odb: $(TOP_DIR)/stamps/2_2_pins
	$(call top_stage,top_pins,2_2_pins)

# power grid
$(TOP_DIR)/stamps/2_3_pdn: $(TOP_DIR)/2_2_pins.odb
$(TOP_DIR)/stamps/2_3_pdn: STAMP_INPUTS = $(TOP_DIR)/2_2_pins.odb flow/top_pdn.tcl flow/supply_pins.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/stamps/2_3_pdn: STAMP_SETTINGS = $(TOP_SRAM_HALO) $(TOP_TILE_PDN_HALO) $(TOP_M5_PITCH) $(TOP_M6_PITCH) $(TOP_M7_PITCH) \
	$(TOP_M8_PITCH) $(TOP_M9_PITCH)
$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/stamps/2_3_pdn
	$(call top_stage,top_pdn,2_3_pdn)

# placement, scan chains and repair, then timing in each mode
# The flow leaves scan_en free (TOP_TEST_FREE), so that repair sees the shift
# paths.
$(TOP_DIR)/stamps/3_place: $(TOP_DIR)/2_3_pdn.odb
$(TOP_DIR)/stamps/3_place: STAMP_INPUTS = $(TOP_DIR)/2_3_pdn.odb $(TOP_SDC) flow/top_place.tcl \
	flow/scan_stitch.tcl flow/clock_port.tcl flow/top_report.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/stamps/3_place: STAMP_SETTINGS = $(TOP_PLACE_DENSITY) $(SCAN_MAX_LENGTH) $(TOP_PORT_BUFFER)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/3_place
	$(call top_stage,top_place,3_place,TOP_TEST_FREE=1)
	$(call top_stage,top_report,3_report_func,SIGNOFF_MODE=func REPORT_STAGE=3_place)
	$(call top_stage,top_report,3_report_shift,SIGNOFF_MODE=shift REPORT_STAGE=3_place)
	@grep -H 'setup_wns\|hold_wns' $(TOP_REPORTS)/3_place_func.txt $(TOP_REPORTS)/3_place_shift.txt

# The router writes its overflow file only when there is overflow, so the
# usage table is kept from the log.
$(TOP_REPORTS)/3_congestion.txt: $(TOP_DIR)/3_place.odb flow/top_congestion.tcl
	$(call top_stage,top_congestion,3_congestion)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_DIR)/logs/3_congestion.log > $@
	@cat $@

scripts/power_sources.toml: $(TOP_DIR)/2_3_pdn.odb scripts/power_sources.tcl
	POWER_DB=$(TOP_DIR)/2_3_pdn.odb POWER_SOURCES_OUT=$@ BUMP_PITCH=$(BUMP_PITCH) \
		BUMP_PAD=$(BUMP_PAD) BUMP_LAYER=$(BUMP_LAYER) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit scripts/power_sources.tcl

runs/top_place.png: $(TOP_DIR)/3_place.odb flow/top_image.tcl
	TOP_DIR=$(TOP_DIR) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/top_image.tcl

# clock trees, and repair at SS and FF
$(TOP_DIR)/stamps/4_cts: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/stamps/4_cts: STAMP_INPUTS = $(TOP_DIR)/3_place.odb flow/top_cts.tcl flow/top_tile_clock.tcl flow/top_port_clock.tcl flow/top_port_gates.tcl flow/top_scan_order.tcl flow/clock_port.tcl \
	$(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/4_cts: STAMP_SETTINGS = $(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_BUFFERS) $(TOP_CTS_DELAY_BUFFER) \
	$(TOP_CTS_DELAY_STEP) $(TOP_CTS_TILE_BUFFER) $(TOP_CTS_TRUNK_STEP) $(TOP_TILE_CLOCK_EARLY) $(TOP_PORT_SKEW) $(TOP_PORT_INPUT_EARLY) $(TOP_PORT_LEAF_ADD) $(TOP_PORT_BRANCHES) $(TOP_PORT_FOLLOWER_MARGIN) $(TOP_HOLD_MARGIN) \
	$(TOP_HOLD_BUFFER_PERCENT) $(TOP_HOLD_CELLS) $(TOP_CTS_LEAF_SPAN) $(TOP_CLK_EDGE)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/4_cts
	$(call top_stage,top_cts,4_cts,TOP_TEST_FREE=1)
	$(call top_stage,top_report,4_report_func,SIGNOFF_MODE=func REPORT_STAGE=4_cts)
	$(call top_stage,top_report,4_report_shift,SIGNOFF_MODE=shift REPORT_STAGE=4_cts)
	@cat $(TOP_REPORTS)/4_cts_func.txt
	@grep -H 'setup_wns\|hold_wns' $(TOP_REPORTS)/4_cts_shift.txt

# tile clock branches balanced on a global route
$(TOP_DIR)/stamps/5_1_balance: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/stamps/5_1_balance: STAMP_INPUTS = $(TOP_DIR)/4_cts.odb flow/top_balance.tcl flow/top_tile_clock.tcl \
	flow/top_port_clock.tcl $(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/5_1_balance: STAMP_SETTINGS = $(TOP_ROUTING_ADJUSTMENT) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_DELAY_STEP) \
	$(TOP_GRT_PORT_SKEW) $(TOP_PORT_INPUT_EARLY) $(TOP_PORT_LEAF_ADD) $(TOP_PORT_CLOCK_SLEW) $(TOP_PORT_CLOCK_REPEATER)
$(TOP_DIR)/5_1_balance.odb: $(TOP_DIR)/stamps/5_1_balance
	$(call top_stage,top_balance,5_1_balance,TOP_TEST_FREE=1)
	@grep 'tile clock lead' $(TOP_DIR)/logs/5_1_balance.log

# global route on M2 to M7, and repair on its parasitics
$(TOP_DIR)/stamps/5_grt: $(TOP_DIR)/5_1_balance.odb
$(TOP_DIR)/stamps/5_grt: STAMP_INPUTS = $(TOP_DIR)/5_1_balance.odb flow/top_grt.tcl flow/top_clock_layers.tcl $(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/5_grt: STAMP_SETTINGS = $(TOP_ROUTING_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_GRT_SLEW_MARGIN) $(TOP_HOLD_CELLS)
$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/stamps/5_grt
	$(call top_stage,top_grt,5_grt,TOP_TEST_FREE=1)
	$(call top_stage,top_report,5_report_func,SIGNOFF_MODE=func REPORT_STAGE=5_grt REPORT_PARASITICS=$(TOP_DIR)/5_grt.spef)
	$(call top_stage,top_report,5_report_shift,SIGNOFF_MODE=shift REPORT_STAGE=5_grt REPORT_PARASITICS=$(TOP_DIR)/5_grt.spef)
	@cat $(TOP_REPORTS)/5_grt_func.txt
	@grep -H 'setup_wns\|hold_wns' $(TOP_REPORTS)/5_grt_shift.txt
	@grep -A12 'Final congestion report' $(TOP_DIR)/logs/5_grt.log

# detailed route
$(TOP_DIR)/stamps/6_route: $(TOP_DIR)/5_grt.odb
$(TOP_DIR)/stamps/6_route: STAMP_INPUTS = $(TOP_DIR)/5_grt.odb flow/top_route.tcl
$(TOP_DIR)/stamps/6_route: STAMP_SETTINGS = $(TOP_ROUTE_ITERATIONS)
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/stamps/6_route
	$(call top_stage,top_route,6_route)

# timing ECO on the route's extraction, routing only the touched nets
$(TOP_DIR)/stamps/6_1_eco: $(TOP_DIR)/6_route.odb
$(TOP_DIR)/stamps/6_1_eco: STAMP_INPUTS = $(TOP_DIR)/6_route.odb flow/top_eco.tcl flow/top_eco_session.tcl flow/eco.tcl flow/top_port_clock.tcl \
	$(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/6_1_eco: STAMP_SETTINGS = $(TOP_HOLD_MARGIN) $(TOP_ROUTE_ITERATIONS) \
	$(TOP_ROUTING_ADJUSTMENT) $(TOP_ECO_ROUNDS) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_ROUTE) $(TOP_HOLD_CELLS)
$(TOP_DIR)/6_1_eco.odb: $(TOP_DIR)/stamps/6_1_eco
	$(call top_stage,top_eco,6_1_eco,TOP_TEST_FREE=1 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules)
	@grep -H '_wns_\|port_register_offset' $(TOP_REPORTS)/6_1_*eco*.txt

# detailed route again from the guides, where the ECO's route left violations
$(TOP_DIR)/stamps/6_2_reroute: $(TOP_DIR)/6_1_eco.odb
$(TOP_DIR)/stamps/6_2_reroute: STAMP_INPUTS = $(TOP_DIR)/6_1_eco.odb flow/top_reroute.tcl flow/eco.tcl
$(TOP_DIR)/stamps/6_2_reroute: STAMP_SETTINGS = $(TOP_ROUTE_ITERATIONS)
$(TOP_DIR)/6_2_reroute.odb: $(TOP_DIR)/stamps/6_2_reroute
	$(call top_stage,top_reroute,6_2_reroute)

# the last timing ECO, on the rerouted database, routing only the touched nets
# The last ECO's own route moved top_13's next endpoint by 3.1 ps, past a 3 ps margin.
TOP_LAST_ECO_HOLD_MARGIN ?= 10
# top_18's first ECO read setup +7.1 ps before its route from the guides and -5.2 ps after.
TOP_LAST_ECO_SETUP_MARGIN ?= 15
# clock pin slew at SS (ps) above which the last ECO resizes a clock net's driver
TOP_LAST_ECO_CLOCK_SLEW ?= 58
# clock tree sinks farther than this from their driver (um) move to a driver of
# the same level whose net passes within TOP_LAST_ECO_SHORT_WIRE (um) of them
# (flow/top_clock_moves.tcl; top_22's ring_clk net: four sinks 200 um away)
TOP_LAST_ECO_FAR_SINK ?= 150
TOP_LAST_ECO_SHORT_WIRE ?= 20
$(TOP_DIR)/stamps/6_3_eco: $(TOP_DIR)/6_2_reroute.odb
$(TOP_DIR)/stamps/6_3_eco: STAMP_INPUTS = $(TOP_DIR)/6_2_reroute.odb flow/top_eco_last.tcl flow/top_eco_session.tcl flow/eco.tcl flow/top_port_clock.tcl \
	flow/top_clock_moves.tcl $(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/6_3_eco: STAMP_SETTINGS = $(TOP_LAST_ECO_HOLD_MARGIN) $(TOP_LAST_ECO_SETUP_MARGIN) $(TOP_LAST_ECO_CLOCK_SLEW) $(TOP_ECO_SLEW_MARGIN) \
	$(TOP_LAST_ECO_FAR_SINK) $(TOP_LAST_ECO_SHORT_WIRE) \
	$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTING_ADJUSTMENT) $(TOP_ECO_ROUTE) $(TOP_HOLD_CELLS)
$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/stamps/6_3_eco
	$(call top_stage,top_eco_last,6_3_eco,TOP_TEST_FREE=1 TOP_LAST_ECO_HOLD_MARGIN=$(TOP_LAST_ECO_HOLD_MARGIN) \
		TOP_LAST_ECO_SETUP_MARGIN=$(TOP_LAST_ECO_SETUP_MARGIN) TOP_LAST_ECO_CLOCK_SLEW=$(TOP_LAST_ECO_CLOCK_SLEW) \
		TOP_LAST_ECO_FAR_SINK=$(TOP_LAST_ECO_FAR_SINK) TOP_LAST_ECO_SHORT_WIRE=$(TOP_LAST_ECO_SHORT_WIRE) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules)
	@grep -H '_wns_' $(TOP_REPORTS)/6_3_*eco*.txt

# threshold-voltage swaps on the last ECO's route, which change no wire
# (flow/top_eco_swap.tcl): setup at SS in mode func, then hold at FF in both modes
# setup slack (ps) that the swaps aim for at SS, on the route's own extraction
TOP_SWAP_SETUP_MARGIN ?= 10
# hold slack (ps) at SS through a cell, under which its swap is put back
TOP_SWAP_HOLD_SCREEN ?= 30
# most swaps
TOP_SWAP_LIMIT ?= 200
$(TOP_DIR)/stamps/6_4_swap: $(TOP_DIR)/6_3_eco.odb
$(TOP_DIR)/stamps/6_4_swap: STAMP_INPUTS = $(TOP_DIR)/6_3_eco.odb $(TOP_DIR)/6_3_eco.spef flow/top_eco_swap.tcl flow/constraints.tcl \
	$(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF)
$(TOP_DIR)/stamps/6_4_swap: STAMP_SETTINGS = $(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_SCREEN) $(TOP_SWAP_LIMIT) $(TOP_LAST_ECO_HOLD_MARGIN)
$(TOP_DIR)/6_4_swap.odb: $(TOP_DIR)/stamps/6_4_swap
	@rm -f $(TOP_REPORTS)/6_4_swaps.txt
	$(call top_stage,top_eco_swap,6_4_swap_setup,SIGNOFF_MODE=func SWAP_PHASE=setup TOP_SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) \
		TOP_SWAP_HOLD_SCREEN=$(TOP_SWAP_HOLD_SCREEN) TOP_SWAP_LIMIT=$(TOP_SWAP_LIMIT))
	$(call top_stage,top_eco_swap,6_4_swap_hold_func,SIGNOFF_MODE=func SWAP_PHASE=hold TOP_LAST_ECO_HOLD_MARGIN=$(TOP_LAST_ECO_HOLD_MARGIN))
	$(call top_stage,top_eco_swap,6_4_swap_hold_shift,SIGNOFF_MODE=shift SWAP_PHASE=hold SWAP_WRITE=1 TOP_LAST_ECO_HOLD_MARGIN=$(TOP_LAST_ECO_HOLD_MARGIN))
	@cat $(TOP_REPORTS)/6_4_swap_setup_func.txt | tail -1
	@wc -l < $(TOP_REPORTS)/6_4_swaps.txt | sed 's/^/swaps kept: /'

# fill, final database, DEF, netlist and SPEF, and timing on the extraction
TOP_FINAL := $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
$(TOP_DIR)/stamps/7_final: $(TOP_DIR)/6_4_swap.odb
$(TOP_DIR)/stamps/7_final: STAMP_INPUTS = $(TOP_DIR)/6_4_swap.odb flow/finish.tcl $(TOP_TIMING_SCRIPTS)
$(TOP_DIR)/stamps/7_final: STAMP_SETTINGS = $(TOP_FILL)
$(TOP_FINAL) &: $(TOP_DIR)/stamps/7_final
	$(call top_stage,finish,7_final,LEVEL=top IN_DB=$(TOP_DIR)/6_4_swap.odb OUT_DB=$(TOP_DIR)/final.odb \
		OUT_DEF=$(TOP_DIR)/final.def OUT_NETLIST=$(TOP_DIR)/final.v OUT_SPEF=$(TOP_DIR)/final.spef \
		SDC=$(TOP_SDC) REPORT_DIR=$(TOP_REPORTS) FILL_CELLS='$(TOP_FILL)' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules)
	$(call top_stage,top_report,7_report_func,SIGNOFF_MODE=func REPORT_STAGE=final REPORT_PARASITICS=$(TOP_DIR)/final.spef)
	$(call top_stage,top_report,7_report_shift,SIGNOFF_MODE=shift REPORT_STAGE=final REPORT_PARASITICS=$(TOP_DIR)/final.spef)
	@cat $(TOP_REPORTS)/final_func.txt
	@grep -H 'setup_wns\|hold_wns' $(TOP_REPORTS)/final_shift.txt

# GDS: standard cells and the tile as instances, the SRAM as its LEF abstract
TOP_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TILE_GDS ?= build/mvu_tile/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/top_gds.py $(TILE_GDS)
	DEF=$< GDS=$@ CELL_GDS='$(TOP_GDS_CELLS) $(TILE_GDS)' LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)' \
	$(PYTHON_EXE) flow/top_gds.py > $(TOP_DIR)/logs/7_gds.log 2>&1 || { cat $(TOP_DIR)/logs/7_gds.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/7_gds.log

runs/top_routed.png: $(TOP_DIR)/final.odb flow/top_image.tcl
	TOP_DIR=$(TOP_DIR) IMAGE_DB=$< IMAGE=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/top_image.tcl

# hold buffers by path group at a stage, with each group's skew at FF
HOLD_GROUPS_STAGE ?= 4_cts
top-hold-groups: $(TOP_DIR)/$(HOLD_GROUPS_STAGE).odb flow/top_hold_groups.tcl
	$(call top_stage,top_hold_groups,$(HOLD_GROUPS_STAGE)_hold_groups,TOP_TEST_FREE=1 REPORT_STAGE=$(HOLD_GROUPS_STAGE) \
		$(if $(HOLD_GROUPS_SPEF),REPORT_PARASITICS=$(HOLD_GROUPS_SPEF)))
	@cat $(TOP_REPORTS)/$(HOLD_GROUPS_STAGE)_hold_groups.txt

# hold at global route against the route's extraction, by group and tile
# (scripts/hold_correlation.tcl and .py); reads the databases as they stand
HOLD_CORRELATION_DIR ?= $(TOP_DIR)/hold_correlation
.PHONY: top-hold-correlation
top-hold-correlation:
	@mkdir -p $(HOLD_CORRELATION_DIR)
	$(TOP_ENV) DB=$(TOP_DIR)/5_grt.odb SPEF_SS=$(TOP_DIR)/5_grt_SS.spef SPEF_FF=$(TOP_DIR)/5_grt_FF.spef \
		OUT=$(HOLD_CORRELATION_DIR)/grt.txt $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/hold_correlation.tcl \
		> $(HOLD_CORRELATION_DIR)/grt.log 2>&1
	$(TOP_ENV) DB=$(TOP_DIR)/6_route.odb SPEF_SS=$(TOP_DIR)/6_1_route.spef SPEF_FF=$(TOP_DIR)/6_1_route.spef \
		OUT=$(HOLD_CORRELATION_DIR)/route.txt $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/hold_correlation.tcl \
		> $(HOLD_CORRELATION_DIR)/route.log 2>&1
	python3 scripts/hold_correlation.py $(HOLD_CORRELATION_DIR)/grt.txt $(HOLD_CORRELATION_DIR)/route.txt \
		| tee $(HOLD_CORRELATION_DIR)/report.txt
