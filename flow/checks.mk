# own checks on the built levels

CHECK_THREADS ?= 3

# flat timing across the hierarchy, one sta session per corner and mode
FLAT_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TILE_SPEF ?= $(TILE)/final.spef
FLAT_TILES ?= 16
FLAT_SESSIONS := SS-func SS-shift FF-func FF-shift

# The two levels' SPEFs joined at the tile pins (scripts/spef_stitch.py): sta
# keys a net's parasitics by its top-level net, so without this a net across a
# tile port keeps one level's wire only.
FLAT_STITCHED_TOP = $(FLAT_DIR)/top_stitched.spef
FLAT_STITCHED_TILE = $(FLAT_DIR)/tile_inner.spef
$(FLAT_STITCHED_TOP) $(FLAT_STITCHED_TILE) &: $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) scripts/spef_stitch.py
	@mkdir -p $(FLAT_DIR)
	python3 scripts/spef_stitch.py $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) mvu_tile $(FLAT_STITCHED_TOP).tmp $(FLAT_STITCHED_TILE).tmp
	mv $(FLAT_STITCHED_TILE).tmp $(FLAT_STITCHED_TILE)
	mv $(FLAT_STITCHED_TOP).tmp $(FLAT_STITCHED_TOP)

# The kit's sequential Liberty with the clock gates' open-gate arc made whole
# (scripts/icg_liberty.py), without which sta leaves every flop behind a gate
# untimed in shift.
FLAT_LIB_DIR = $(FLAT_DIR)/liberty
flat_seq = $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
flat_libs = $(filter-out %_SEQ_$(1)VT_$(2)_nldm_220123.lib,$(call asap7_libs,$(1),$(2))) $(call flat_seq,$(1),$(2))
$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%_nldm_220123.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@

# $(1) corner, $(2) mode, $(3) checks (timing, loop)
define flat_session
	@mkdir -p $(FLAT_DIR)
	(FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_CHECKS='$(3)' FLAT_TILES=$(FLAT_TILES) \
	LIBS_$(1)_LVT='$(call flat_libs,L,$(1))' LIBS_$(1)_SLVT='$(call flat_libs,SL,$(1))' \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_STITCHED_TOP) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TILE_SPEF=$(FLAT_STITCHED_TILE) TOP_SDC=$(TOP_SDC) SRAM_LIB=$(SRAM_LIB) \
	/usr/bin/time -f 'flat $(1) $(2) %e s %M kB' \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl 2>&1 \
	|| { echo "FAIL sta ended with status $$?"; exit 1; }) | tee $(FLAT_DIR)/$(1)_$(2).log
endef

.PHONY: flat-timing flat-loop port-clock $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-SS-func: $(FLAT_STITCHED_TOP) $(call flat_seq,L,SS) $(call flat_seq,SL,SS)
	$(call flat_session,SS,func,timing loop)
flat-timing-SS-shift: $(FLAT_STITCHED_TOP) $(call flat_seq,L,SS) $(call flat_seq,SL,SS)
	$(call flat_session,SS,shift,timing)
flat-timing-FF-func: $(FLAT_STITCHED_TOP) $(call flat_seq,L,FF) $(call flat_seq,SL,FF)
	$(call flat_session,FF,func,timing)
flat-timing-FF-shift: $(FLAT_STITCHED_TOP) $(call flat_seq,L,FF) $(call flat_seq,SL,FF)
	$(call flat_session,FF,shift,timing)

# the accumulate loop of every tile as its own path group, at SS in func
flat-loop: $(FLAT_STITCHED_TOP) $(call flat_seq,L,SS) $(call flat_seq,SL,SS)
	$(call flat_session,SS,func,loop)

# clock arrival at the top's port registers, at SS
PORT_CLOCK_DIR ?= build/flat_port_clock
PORT_CLOCK_DB ?= $(TOP_DIR)/final.odb
PORT_CLOCK_SPEF ?= $(TOP_DIR)/final.spef
PORT_CLOCK_MODE ?= func
# limits in percent of the period and in ps
PORT_CLOCK_OFFSET_PCT ?= 5
PORT_CLOCK_INSERTION_PS ?= 400

port-clock:
	@mkdir -p $(PORT_CLOCK_DIR)
	(PORT_CLOCK_DIR=$(PORT_CLOCK_DIR) PORT_CLOCK_DB=$(PORT_CLOCK_DB) PORT_CLOCK_SPEF=$(PORT_CLOCK_SPEF) \
	SIGNOFF_MODE=$(PORT_CLOCK_MODE) PORT_CLOCK_OFFSET_PCT=$(PORT_CLOCK_OFFSET_PCT) \
	PORT_CLOCK_INSERTION_PS=$(PORT_CLOCK_INSERTION_PS) TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' \
	FLOW_DIR=flow TOP_SDC=$(TOP_SDC) SRAM_LIB=$(SRAM_LIB) TILE_LIB_SS=$(TILE_LIB_SS) \
	/usr/bin/time -f 'port clock %e s %M kB' \
	openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/port_clock.tcl 2>&1 \
	|| { echo "FAIL openroad ended with status $$?"; exit 1; }) | tee $(PORT_CLOCK_DIR)/port_clock.log
