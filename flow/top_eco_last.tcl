# mvu_top's last timing ECO, on the routed database after the reroute
# The first ECO (flow/top_eco.tcl) repairs the route's misses and routes again
# from the guides; that route moves a few paths by some picoseconds (top_13: one
# hold endpoint at -3.3 ps at FF after it). This stage repairs only what then
# misses, to a small hold margin (TOP_LAST_ECO_HOLD_MARGIN) and a setup margin
# (TOP_LAST_ECO_SETUP_MARGIN), and routes again as TOP_ECO_ROUTE says: from the
# guides with every signal wire removed (guides), or only the touched nets in
# the router's ECO mode (incremental). top_18's last ECO routed its 16 touched
# nets in the ECO mode and ended with 746 M1/M2 spacing violations over the
# spine after three DRT-1231 restarts; the first ECO's route from the guides
# ended clean. A route from the guides moves slack by some picoseconds (top_18's
# first ECO: setup +7.1 ps placed, -5.2 ps routed), hence the setup margin. With
# nothing to repair the database passes through unchanged.

set eco_input 6_2_reroute.odb
set eco_check_sdc 6_3_check_sdc.txt
source $::env(FLOW_DIR)/top_eco_session.tcl

proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp {VIOLATED} [sta::redirect_string_end]]
}

set margin $::env(TOP_LAST_ECO_HOLD_MARGIN)
read_extraction $::env(TOP_DIR)/6_2_reroute.odb $::env(TOP_DIR)/6_3_reroute.spef
set level top
set stage 6_3_before_eco
source $::env(FLOW_DIR)/timing.tcl

set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]],
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]])}]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set slew [slew_misses]
puts [format "last eco: setup %.1f ps at SS, hold %.1f ps, slew misses %d" $setup $hold $slew]

if {$hold < 0 || $setup < 0 || $slew} {
    eco_begin
    eco_repair {
        if {$slew} {
            unset_case_analysis [get_ports scan_mode]
            repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10
            set_case_analysis 0 [get_ports scan_mode]
        }
        # Buffer removal and pin swaps reconnect pins of nets that keep their
        # routed wires, which the global router's incremental update cannot
        # follow (top_18: GRT-0703 on the first setup move), so they are left out.
        top_repair_timing $margin -setup_margin $::env(TOP_LAST_ECO_SETUP_MARGIN) \
            -skip_buffer_removal -skip_pin_swap
    }
    set stage 6_3_eco_placed
    source $::env(FLOW_DIR)/timing.tcl
    eco_end {}
    if {$::env(TOP_ECO_ROUTE) eq "guides"} {
        eco_strip_wires
    } elseif {$::env(TOP_ECO_ROUTE) ne "incremental"} {
        error "last eco: TOP_ECO_ROUTE is $::env(TOP_ECO_ROUTE), not guides or incremental"
    }
    eco_route -output_drc $::env(TOP_REPORTS)/6_3_eco_drc.rpt \
        -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
    if {![design_is_routed]} {
        error "last eco: mvu_top has unrouted nets"
    }
    set handle [open $::env(TOP_REPORTS)/6_3_eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "last eco: $violations router violations left, see $::env(TOP_REPORTS)/6_3_eco_drc.rpt"
    }
    write_db $::env(TOP_DIR)/6_3_eco.odb
    read_extraction $::env(TOP_DIR)/6_3_eco.odb $::env(TOP_DIR)/6_3_eco.spef
} else {
    file copy -force $::env(TOP_DIR)/6_2_reroute.odb $::env(TOP_DIR)/6_3_eco.odb
}
set stage 6_3_eco
source $::env(FLOW_DIR)/timing.tcl
