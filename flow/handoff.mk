# hand-off views of mvu_tile and mvu_top, from their final databases

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS ?= mvu_tile mvu_top

# Folders holding final.odb, final.spef and final.gds. They are no
# prerequisites, so that a missing database stops the hand-off rather than
# start a build.
HANDOFF_TILE_SOURCE ?= $(TILE)
HANDOFF_TOP_SOURCE ?= $(TOP_DIR)

# run records named in the manifest, by default the last of each level in runs/runs.csv
HANDOFF_TILE_RUN ?= $(shell awk -F, '$$2 == "mvu_tile" { run = $$1 } END { print run }' runs/runs.csv)
HANDOFF_TOP_RUN ?= $(shell awk -F, '$$2 == "mvu_top" { run = $$1 } END { print run }' runs/runs.csv)

# the tile views that the top was built with, compared with the hand-off's
HANDOFF_TILE_FLOW_VIEWS ?= $(VIEWS)

# The top's M8 and M9 carry supply only, so its LEF keeps their real shapes.
HANDOFF_TOP_EXACT_LAYERS ?= M8 M9

HANDOFF_TOP_MACRO_LEFS = $(SRAM_LEF) $(HANDOFF_DIR)/mvu_tile.lef
HANDOFF_TOP_MACRO_LIBS_SS = $(SRAM_LIB) $(HANDOFF_DIR)/mvu_tile_ss.lib
HANDOFF_TOP_MACRO_LIBS_FF = $(SRAM_LIB) $(HANDOFF_DIR)/mvu_tile_ff.lib

handoff_env_mvu_tile = DESIGN=mvu_tile IN_DB=$(HANDOFF_TILE_SOURCE)/final.odb SDC=$(TILE_SDC) HANDOFF_LIBERTY_COPY=1 \
	HANDOFF_EXACT_LAYERS= HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS_SS= HANDOFF_MACRO_LIBS_FF= HANDOFF_BLOCK_SCAN=
handoff_env_mvu_top = DESIGN=mvu_top IN_DB=$(HANDOFF_TOP_SOURCE)/final.odb SDC=$(TOP_SDC) HANDOFF_LIBERTY_COPY= \
	HANDOFF_EXACT_LAYERS='$(HANDOFF_TOP_EXACT_LAYERS)' HANDOFF_MACRO_LEFS='$(HANDOFF_TOP_MACRO_LEFS)' \
	HANDOFF_MACRO_LIBS_SS='$(HANDOFF_TOP_MACRO_LIBS_SS)' HANDOFF_MACRO_LIBS_FF='$(HANDOFF_TOP_MACRO_LIBS_FF)' \
	HANDOFF_BLOCK_SCAN=mvu_tile=$(HANDOFF_DIR)/mvu_tile

# The tile's Liberty is the measured view that the top was built with; the
# top's is written by the same writer (flow/views_liberty.tcl) in its Liberty
# sessions. Both have an early and a late table for each register output arc.
define handoff_liberty_mvu_tile
	cp $(HANDOFF_TILE_FLOW_VIEWS)/mvu_tile_ss.lib $(HANDOFF_TILE_FLOW_VIEWS)/mvu_tile_ff.lib $(HANDOFF_DIR)/
endef

# One OpenROAD session with its log: $(1) level, $(2) script, $(3) log name, $(4) more environment.
define handoff_session
	@echo "== handoff $(1) $(3)"
	@$(handoff_env_$(1)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) SPEF=$(HANDOFF_DIR)/$(1).spef $(4) \
		$(OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_WORK)/logs/$(1)_$(3).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/logs/$(1)_$(3).log; echo "FAIL handoff: $(1) $(3)"; exit 1; }
endef

# The views of one level: $(1) level, $(2) source folder.
# The one SDC session per mode loads both corners, so that each budget's
# reference register suits both. Each Liberty gets a session of its own.
define handoff_views
	@mkdir -p $(HANDOFF_WORK)/logs
	@for file in final.odb final.spef final.gds; do \
		test -f $(2)/$$file || { echo "FAIL handoff: $(2)/$$file missing"; exit 1; }; \
	done
	rm -f $(HANDOFF_DIR)/$(1).* $(HANDOFF_DIR)/$(1)_* $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/handoff_check.rpt
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1).gds
	cp $(2)/final.spef $(HANDOFF_DIR)/$(1).spef
	$(call handoff_session,$(1),flow/handoff_abstract.tcl,abstract)
	$(call handoff_session,$(1),flow/handoff_sdc.tcl,sdc_func,SIGNOFF_MODE=func)
	$(call handoff_session,$(1),flow/handoff_sdc.tcl,sdc_shift,SIGNOFF_MODE=shift)
	$(call handoff_session,$(1),flow/handoff_liberty.tcl,liberty_ss,CORNER=SS)
	$(call handoff_session,$(1),flow/handoff_liberty.tcl,liberty_ff,CORNER=FF)
	$(handoff_liberty_$(1))
	$(call handoff_session,$(1),scripts/handoff_scan.tcl,scan)
endef

# Every view of one level read back in fresh sessions: $(1) level.
define handoff_read_back
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_func_ss,CHECK_SESSION=netlist SIGNOFF_MODE=func CORNER=SS)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_func_ff,CHECK_SESSION=netlist SIGNOFF_MODE=func CORNER=FF)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_shift_ss,CHECK_SESSION=netlist SIGNOFF_MODE=shift CORNER=SS)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_shift_ff,CHECK_SESSION=netlist SIGNOFF_MODE=shift CORNER=FF)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_power,CHECK_SESSION=power)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_model_ss,CHECK_SESSION=model CORNER=SS)
	$(call handoff_session,$(1),scripts/handoff_check.tcl,check_model_ff,CHECK_SESSION=model CORNER=FF)
	$(PYTHON_EXE) scripts/handoff_gds.py $(1) $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef $(HANDOFF_WORK)/$(1)_gds.txt \
		> $(HANDOFF_WORK)/logs/$(1)_check_gds.log 2>&1 || { cat $(HANDOFF_WORK)/logs/$(1)_check_gds.log; exit 1; }
endef

define handoff_check
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_read_back,$(level))
	)
	$(PYTHON_EXE) scripts/handoff_report.py $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_DIR)/handoff_check.rpt \
		'$(HANDOFF_LEVELS)' 'mvu_tile=$(HANDOFF_TILE_FLOW_VIEWS)'
endef

define handoff_manifest
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) \
		'mvu_tile=$(HANDOFF_TILE_SOURCE)=$(HANDOFF_TILE_RUN)' 'mvu_top=$(HANDOFF_TOP_SOURCE)=$(HANDOFF_TOP_RUN)'
endef

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-manifest

handoff-tile:
	$(call handoff_views,mvu_tile,$(HANDOFF_TILE_SOURCE))

handoff-top: handoff-tile
	$(call handoff_views,mvu_top,$(HANDOFF_TOP_SOURCE))

handoff-check:
	$(handoff_check)

handoff-manifest:
	$(handoff_manifest)

handoff: handoff-top
	$(handoff_check)
	$(handoff_manifest)
