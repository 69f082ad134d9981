# mvu_top detailed route again where the ECO's route left violations

read_db $::env(TOP_DIR)/6_1_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/eco.tcl

# violations that the ECO's last round left
set report ""
foreach file [glob -nocomplain $::env(TOP_REPORTS)/6_1_eco_*_drc.rpt] {
    if {[regexp {6_1_eco_(\d+)_drc\.rpt$} $file -> round] && ($report eq "" || $round > $last)} {
        set report $file
        set last $round
    }
}
set violations 0
if {$report ne ""} {
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
puts "reroute: [expr {$report eq "" ? "no ECO round" : $report}], $violations violations"

# The ECO's router can stall around the cells that the ECO placed in a crowded
# spot (top_10: 208 violations after 64 iterations, in the spine between the
# SRAMs of columns 3 and 11). Every signal wire is then removed and the router
# starts again from the guides, as the route stage does.
if {$violations > 0} {
    eco_strip_wires
    detailed_route -output_drc $::env(TOP_REPORTS)/6_2_reroute_drc.rpt \
        -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
    if {![design_is_routed]} {
        error "reroute: mvu_top has unrouted nets"
    }
}

write_db $::env(TOP_DIR)/6_2_reroute.odb
