# mvu_top detailed route

read_db $::env(TOP_DIR)/5_grt.odb
read_guides $::env(TOP_DIR)/5_grt.guide
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $::env(TOP_REPORTS)/6_route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check has nothing to find.
check_antennas -report_file $::env(TOP_REPORTS)/6_antennas.txt
if {![design_is_routed]} {
    error "route: mvu_top has unrouted nets"
}

write_db $::env(TOP_DIR)/6_route.odb
