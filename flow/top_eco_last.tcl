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
# first ECO: setup +7.1 ps placed, -5.2 ps routed), hence the setup margin. Clock
# sinks far from their tree driver move to a nearer driver of the same level
# first (flow/top_clock_moves.tcl), so that the repair times the tree as it will
# be routed. With nothing to move or repair the database passes through unchanged.

set eco_input 6_2_reroute.odb
set eco_check_sdc 6_3_check_sdc.txt
source $::env(FLOW_DIR)/top_eco_session.tcl
source $::env(FLOW_DIR)/top_clock_moves.tcl

proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp {VIOLATED} [sta::redirect_string_end]]
}

# Clock buffers a size up, by resizing only, so that the resizer still accepts
# the session (a clock net whose pins move stops it, EST-0104): a clock net
# whose registers', clock gates' or SRAMs' clock pins see more slew at SS than
# TOP_LAST_ECO_CLOCK_SLEW. Sign-off bounds the slew at 60 ps at TT, and TT reads
# from 0.72 of SS (top_18: four leaves that each clock two SRAMs beside a few
# registers, 55 fF on a BUFx8, 106 ps at SS and 76.4 ps at TT at their
# registers) to 0.96 of it on leaves whose wire dominates (bias_data[26]: 63.9
# ps at SS, 61.1 ps at TT), so the bound at SS lies under 60 ps. The tiles'
# clock pins are left out: the tile's own tree takes them. Resizing the leaves
# of late port registers was tried as well (top_18's scan_in port registers at
# +57.2 to +61.1 ps): the larger buffers load the net that feeds all seven
# leaves, and the registers came out later, +60.5 to +64.5 ps after one size and
# +66.5 to +71.4 ps after two, so it is not done.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The worst slew at SS (ps) at the clock pins of a net's registers, clock gates
# and SRAMs, which sign-off's limit covers; tree buffers and tiles are left out.
proc clock_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {^(BUF|INV)|^mvu_tile$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc clock_upsize {inst reason} {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $::clock_sizes $master]
    if {$index < 0 || $index == [llength $::clock_sizes] - 1} {
        puts "last eco: $reason, [$inst getName] ($master) has no larger size"
        return 0
    }
    set larger [lindex $::clock_sizes [expr {$index + 1}]]
    replace_cell [$inst getName] $larger
    puts "last eco: $reason, [$inst getName] $master to $larger"
    return 1
}

proc clock_resizes {} {
    set resized {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [port_clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set slew [clock_net_slew $net]
        if {$slew > $::env(TOP_LAST_ECO_CLOCK_SLEW) && ![dict exists $resized [$driver getName]]} {
            if {[clock_upsize $driver [format "%s at %.1f ps of slew" [$net getName] $slew]]} {
                dict set resized [$driver getName] 1
            }
        }
    }
    return [dict size $resized]
}

proc clock_misses {} {
    set slews 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[clock_net_slew $net] > $::env(TOP_LAST_ECO_CLOCK_SLEW)} { incr slews }
    }
    puts "last eco: $slews clock nets over $::env(TOP_LAST_ECO_CLOCK_SLEW) ps of slew at SS"
    return $slews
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
set clock [clock_misses]
set moves [clock_far_sink_moves $::env(TOP_LAST_ECO_FAR_SINK) $::env(TOP_LAST_ECO_SHORT_WIRE)]

if {$hold < 0 || $setup < 0 || $slew || $clock || [llength $moves]} {
    eco_begin
    # The moved sinks' nets are estimated from the placement in the repair, as
    # every changed net is (eco_repair).
    set moved_nets [clock_apply_moves $moves]
    if {[llength $moves]} {
        set clock [clock_misses]
    }
    if {$clock} {
        for {set pass 1} {$pass <= 3} {incr pass} {
            set resized [clock_resizes]
            puts "last eco: pass $pass, $resized clock buffers resized"
            if {!$resized || ![clock_misses]} break
        }
    }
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
    eco_end $moved_nets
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
    # the swap stage reads this stage's database and extraction
    file copy -force $::env(TOP_DIR)/6_2_reroute.odb $::env(TOP_DIR)/6_3_eco.odb
    file copy -force $::env(TOP_DIR)/6_3_reroute.spef $::env(TOP_DIR)/6_3_eco.spef
}
set stage 6_3_eco
source $::env(FLOW_DIR)/timing.tcl
