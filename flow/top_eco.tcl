# mvu_top timing ECO on the routed database
# Timing is read on the route's own extraction at SS and FF. Where setup at SS or
# hold at either corner misses, the resizer repairs on those parasitics, the
# nets that the repair touched are routed again while every other net keeps its
# wires, and the result is extracted and reported, for up to TOP_ECO_ROUNDS
# rounds. Port register clocks are moved at the balance stage, not here: the
# resizer refuses a session whose clock nets were edited (EST-0104). Their
# offset is reported.
# With nothing to repair, the routed database passes through unchanged.

set eco_input 6_route.odb
set eco_check_sdc 6_1_check_sdc.txt
source $::env(FLOW_DIR)/top_eco_session.tcl

# A hold slack inside the repair's margin counts as a miss too.
proc misses {} {
    foreach corner {SS FF} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        if {$slack < $::env(TOP_ECO_HOLD_MARGIN)} {
            return 1
        }
    }
    if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
        return 1
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp {VIOLATED} [sta::redirect_string_end]]
}

read_extraction $::env(TOP_DIR)/6_route.odb $::env(TOP_DIR)/6_1_route.spef
set level top
set stage 6_1_before_eco
source $::env(FLOW_DIR)/timing.tcl

set port_cells [port_registers]
set repaired 0

# Each round repairs on the extraction of the round before,
# and ends routed and extracted.
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
    puts [format "eco round %d: port register offset %.1f ps" $round [port_clock_offset $port_cells]]
    if {![misses]} {
        puts "eco round $round: nothing to repair"
        break
    }
    eco_begin
    # Slew is repaired before and after the timing repair, because hold buffers
    # load long nets again: the global route stage repairs it once, ahead of its
    # hold buffers, and top_09 read 528 ps at SS there against 320 ps. scan_mode's
    # case is lifted as in the earlier stages. The slew margin covers a later
    # reroute: in top_10 one placement buffer's net came back 13% slower from it.
    eco_repair {
        unset_case_analysis [get_ports scan_mode]
        repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10
        set_case_analysis 0 [get_ports scan_mode]
        top_repair_timing $::env(TOP_ECO_HOLD_MARGIN)
        unset_case_analysis [get_ports scan_mode]
        repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10
        set_case_analysis 0 [get_ports scan_mode]
    }
    set stage 6_1_eco_${round}_placed
    source $::env(FLOW_DIR)/timing.tcl
    eco_end {}
    # The router's ECO mode keeps the untouched nets' wires, but its first two
    # passes still sweep the whole die, and on top_12 it then stalled at 484
    # violations in the spine for two hours. With TOP_ECO_ROUTE = guides every
    # signal wire goes and the router starts from the guides, as the route
    # stage does (top_12's route: 0 violations in about 94 minutes).
    if {$::env(TOP_ECO_ROUTE) eq "guides"} {
        eco_strip_wires
    } elseif {$::env(TOP_ECO_ROUTE) ne "incremental"} {
        error "eco: TOP_ECO_ROUTE is $::env(TOP_ECO_ROUTE), not guides or incremental"
    }
    eco_route -output_drc $::env(TOP_REPORTS)/6_1_eco_${round}_drc.rpt \
        -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
    if {![design_is_routed]} {
        error "eco: mvu_top has unrouted nets after round $round"
    }
    write_db $::env(TOP_DIR)/6_1_eco.odb
    set repaired 1
    read_extraction $::env(TOP_DIR)/6_1_eco.odb $::env(TOP_DIR)/6_1_eco_$round.spef
    set stage 6_1_eco_$round
    source $::env(FLOW_DIR)/timing.tcl
}
set stage 6_1_eco
source $::env(FLOW_DIR)/timing.tcl
puts [format "eco: port register offset %.1f ps at the end" [port_clock_offset $port_cells]]

# With no repair the routed database itself is the stage's result.
if {!$repaired} {
    file copy -force $::env(TOP_DIR)/6_route.odb $::env(TOP_DIR)/6_1_eco.odb
}
