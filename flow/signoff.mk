# full rebuild and sign-off of every level

SIGNOFF_CORES ?= $(THREADS)
CHECKS := $(BUILD)/checks
SIGNOFF_RESULTS := $(BUILD)/signoff_results
SIGNOFF_SUMMARY := $(SIGNOFF_RESULTS)/summary.txt
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-build-tile signoff-build-top signoff-tile signoff-top check-scan-shift-tile \
	check-scan-shift-top check-four-state check-tile-ports check-stream-bench check-crossing check-vt-mix-tile check-vt-mix-top check-file-distance check-sram-power \
	check-top-floorplan check-sram-markers check-hold-cells

# builds
signoff-build-tile: tile-views tile-route
signoff-build-top: top top-power-sources

# sign-off of each level
# signoff exits 0 on SIGNOFF OPEN as on PASS, so the verdict line decides.
signoff-tile signoff-top: signoff-%:
	signoff run signoff/mvu_$*.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_$* 2>&1 \
		| tee $(BUILD)/signoff_$*.log || true
	@tail -n 1 $(BUILD)/signoff_$*.log | grep -q '^SIGNOFF PASS '

# scan shift
check-scan-shift-tile: $(TILE)/final.odb
	bash scripts/scan_shift.sh $< mvu_tile $(CHECKS)/scan_shift_mvu_tile

# The top's chains run through the routed tile, and the SRAMs are simulated from a copy of
# the kit's model without its specify block, whose vector paths Icarus cannot read.
SCAN_SRAM_MODEL := $(CHECKS)/models/fakeram_256x64.v
$(SCAN_SRAM_MODEL): $(SRAM_MODEL)
	mkdir -p $(dir $@)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

check-scan-shift-top: $(TOP_DIR)/final.odb $(TILE)/final.odb $(SCAN_SRAM_MODEL)
	MACRO_LEFS='$(TILE_LEF) $(SRAM_LEF)' SCAN_BLOCKS=$(TILE)/final.odb BLOCK_MODELS=$(SCAN_SRAM_MODEL) \
	bash scripts/scan_shift.sh $< mvu_top $(CHECKS)/scan_shift_mvu_top

# four-state reset
check-four-state:
	bash scripts/xcheck.sh

# tile ports in the RTL, at three and four lanes
check-tile-ports:
	bash scripts/tile_ports.sh

# streams held back around core resets, in Icarus
check-stream-bench:
	bash scripts/stream_bench.sh

# ring crossings against resets of one domain alone, timed
check-crossing:
	bash scripts/crossing.sh

# Vt mix
check-vt-mix-tile: $(TILE)/final.odb
	DB=$< openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_vt_mix.tcl

check-vt-mix-top: $(TOP_DIR)/final.odb
	DB=$< openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_vt_mix.tcl

# file entries to adder, on the routed tile
# The flow measures the placed tile. Here the verdict is taken from the report, which
# is removed first, so that a session that stops early can never pass on an old one.
FILE_DISTANCE := $(CHECKS)/file_distance
check-file-distance: $(TILE)/final.odb
	mkdir -p $(FILE_DISTANCE)
	rm -f $(FILE_DISTANCE)/final_file_distance.txt
	REPORT_DIR=$(FILE_DISTANCE) openroad -no_splash -exit -threads $(CHECK_THREADS) \
		<(printf '%s\n' 'source flow/platform.tcl' 'read_db $<' 'set stage final' 'source flow/file_distance.tcl') \
		> $(FILE_DISTANCE)/run.log 2>&1 || { tail -n 20 $(FILE_DISTANCE)/run.log; exit 1; }
	cat $(FILE_DISTANCE)/final_file_distance.txt
	grep -q '^worst_centre_um .* met$$' $(FILE_DISTANCE)/final_file_distance.txt

# top floorplan
# The database is no prerequisite, so that a missing one fails the check rather
# than start a top build.
TOP_FLOORPLAN_DB ?= $(TOP_DIR)/final.odb
check-top-floorplan:
	@mkdir -p $(CHECKS)
	TOP_DB=$(TOP_FLOORPLAN_DB) TOP_TILE_CHANNEL=$(TOP_TILE_CHANNEL) TOP_SPINE_BAND=$(TOP_SPINE_BAND) \
	TOP_WEST_PORT_BAND=$(TOP_WEST_PORT_BAND) TOP_SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) \
	TOP_EAST_WIDTH=$(TOP_EAST_WIDTH) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_AREA_TARGET=$(TOP_AREA_TARGET) \
	openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_top_floorplan.tcl 2>&1 \
		| tee $(CHECKS)/top_floorplan.log

# hold cells of the final top, against release 1.1's target
TOP_HOLD_CELL_TARGET ?= 3500
check-hold-cells:
	@mkdir -p $(CHECKS)
	TOP_DB=$(TOP_FLOORPLAN_DB) TOP_HOLD_CELL_TARGET=$(TOP_HOLD_CELL_TARGET) \
	openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_hold_cells.tcl 2>&1 | tee $(CHECKS)/hold_cells.log

# SRAM power, from the power table of the top's sign-off run
check-sram-power:
	POWER_REPORT=$(BUILD)/signoff_top/power/instances.tsv POWER_LIMITS=signoff/mvu_top.limits.toml \
	tclsh scripts/sram_power.tcl

# The top's drc markers, each matched to a gap between the SRAM abstract's own
# M4 shapes, which the sign-off run draws into its deck windows
check-sram-markers:
	python3 scripts/check_sram_markers.py $(BUILD)/signoff_top/report.json $(BUILD)/signoff_top/drc/violations.txt \
		$(TOP_DIR)/final.def $(SRAM_LEF) fakeram_256x64

# One step of make signoff: $(1) name, $(2) make targets, $(3) steps that must have passed.
# A step is not run when a step it needs failed, so that no check judges an older database
# and a failed build is not started again. A failed sign-off step shows its verdict (OPEN,
# FAIL or ERROR) as its result.
define signoff_step
	@echo "== $(1): make $(2)"
	@blocked=; \
	for need in $(3); do \
		grep -q "^$$need PASS$$" $(SIGNOFF_SUMMARY) || blocked="$$blocked $$need"; \
	done; \
	if [ -n "$$blocked" ]; then \
		echo "$(1) NOT-RUN after failed$$blocked" >> $(SIGNOFF_SUMMARY); \
	elif $(MAKE) --no-print-directory $(2) > $(SIGNOFF_RESULTS)/$(1).log 2>&1; then \
		echo "$(1) PASS" >> $(SIGNOFF_SUMMARY); \
	else \
		tail -n 20 $(SIGNOFF_RESULTS)/$(1).log; \
		verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_RESULTS)/$(1).log | tail -n 1 | cut -d ' ' -f 2 || true); \
		echo "$(1) $${verdict:-FAIL}" >> $(SIGNOFF_SUMMARY); \
	fi; \
	tail -n 1 $(SIGNOFF_SUMMARY)
endef

# make -n shows each step's own commands.
define signoff_dry_step
	+-$(MAKE) --no-print-directory $(2)
endef

run_signoff_step = $(if $(DRY_RUN),$(signoff_dry_step),$(signoff_step))

# Every step runs even after another has failed, and the summary lists them all. Only
# SIGNOFF PASS passes a level: OPEN means that every miss is listed in signoff/pending.
# The accumulate loop of every tile is judged in the SS func session of flat-timing, so
# flat-loop is not run again here.
signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	@touch $(SIGNOFF_SUMMARY)
	$(call run_signoff_step,build-tile,signoff-build-tile,)
	$(call run_signoff_step,build-top,signoff-build-top,build-tile)
	$(call run_signoff_step,signoff-tile,signoff-tile,build-tile)
	$(call run_signoff_step,signoff-top,signoff-top,build-top)
	$(call run_signoff_step,floorplan,check-floorplan,build-tile)
	$(call run_signoff_step,top-floorplan,check-top-floorplan,build-top)
	$(call run_signoff_step,hold-cells,check-hold-cells,build-top)
	$(call run_signoff_step,scan-shift-tile,check-scan-shift-tile,build-tile)
	$(call run_signoff_step,scan-shift-top,check-scan-shift-top,build-top)
	$(call run_signoff_step,four-state,check-four-state,)
	$(call run_signoff_step,tile-ports,check-tile-ports,)
	$(call run_signoff_step,stream-bench,check-stream-bench,)
	$(call run_signoff_step,crossing,check-crossing,)
	$(call run_signoff_step,vt-mix-tile,check-vt-mix-tile,build-tile)
	$(call run_signoff_step,vt-mix-top,check-vt-mix-top,build-top)
	$(call run_signoff_step,file-distance,check-file-distance,build-tile)
	$(call run_signoff_step,flat-timing,flat-timing,build-top)
	$(call run_signoff_step,port-clock,port-clock,build-top)
	$(call run_signoff_step,sram-power,check-sram-power,build-top)
	$(call run_signoff_step,sram-markers,check-sram-markers,build-top)
	@echo "make signoff: results in $(SIGNOFF_RESULTS)"
	@awk '{ name = $$1; $$1 = ""; printf "  %-18s%s\n", name, $$0 }' $(SIGNOFF_SUMMARY)
	@grep -h '^SIGNOFF ' $(SIGNOFF_RESULTS)/signoff-*.log 2> /dev/null || true
	@! grep -qv '^[^ ]* PASS$$' $(SIGNOFF_SUMMARY)
