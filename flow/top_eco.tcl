# mvu_top timing ECO on the routed database
# Timing is read on the route's own extraction at SS and FF. Where setup at SS or
# hold at either corner misses, the resizer repairs on those parasitics, only
# the touched nets are routed again, and the result is extracted and reported.
# With nothing to repair, the routed database passes through unchanged.

read_db $::env(TOP_DIR)/6_route.odb
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/6_1_check_sdc.txt
tile_view_hold_derate

# New nets are estimated as at global route until they are extracted.
set_dont_use [get_lib_cells $::env(DONT_USE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)

proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc misses {} {
    set worst {}
    foreach corner {SS FF} {
        lappend worst [sta::worst_slack_scene [sta::find_scene $corner] min]
    }
    lappend worst [sta::worst_slack_scene [sta::find_scene SS] max]
    foreach slack $worst {
        if {$slack < 0} {
            return 1
        }
    }
    return 0
}

read_extraction $::env(TOP_DIR)/6_1_route.spef
set stage 6_1_before_eco
source $::env(FLOW_DIR)/top_timing.tcl

if {[misses]} {
    set touched [eco_repair $::env(TOP_HOLD_MARGIN)]
    detailed_route -output_drc $::env(TOP_REPORTS)/6_1_eco_drc.rpt \
        -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
    if {![design_is_routed]} {
        error "eco: mvu_top has unrouted nets"
    }
    read_extraction $::env(TOP_DIR)/6_1_eco.spef
} else {
    puts "eco: nothing to repair"
}
set stage 6_1_eco
source $::env(FLOW_DIR)/top_timing.tcl

write_db $::env(TOP_DIR)/6_1_eco.odb
