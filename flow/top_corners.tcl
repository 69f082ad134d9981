# Liberty at SS and FF in one session, SS first, for the stages that repair both corners
# The SRAM has a typical view only, which stands in at both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT)] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SRAM_LIB)
    read_liberty -corner $corner $::env(TILE_LIB_$corner)
}

# Hold repair against the tile views
# A tile view has one table an arc, taken from the tile's late (max) analysis
# with the SDC's late derate of 1.05. A hold path out of a tile runs on the
# early derate of 0.95, so the flow's repair steps scale the tile arcs' early
# delays by 0.95 / 1.05 (TOP_TILE_EARLY_DERATE). The SDC itself, and so
# sign-off, keeps the views as written.
proc tile_view_hold_derate {} {
    set tiles [get_cells -hierarchical -filter "ref_name == mvu_tile"]
    if {![llength $tiles]} {
        error "tile_view_hold_derate: no mvu_tile instance"
    }
    set_timing_derate -early -cell_delay $::env(TOP_TILE_EARLY_DERATE) $tiles
    puts "tile view early derate $::env(TOP_TILE_EARLY_DERATE) on [llength $tiles] tiles"
}
