# Hold slack of every endpoint within 150 ps of a miss, at the worst of SS and FF,
# on one top database with its parasitics (make top-hold-correlation).
# Output lines: endpoint, slack (ps), startpoint, capture clock delay (ps).
# Environment: DB, SPEF_SS, SPEF_FF, OUT, and the top stage environment.
read_db $::env(DB)
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) [file rootname $::env(OUT)]_sdc.txt
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_$corner)
}
set handle [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max 150] {
    puts $handle [format "%s %.1f %s %.1f" [get_full_name [get_property $path endpoint]] \
                      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                      [sta::time_sta_ui [$path target_clk_delay]]]
    incr count
}
close $handle
if {$count == 0} {
    error "hold correlation: no endpoint within 150 ps in $::env(DB)"
}
puts "hold correlation: $count endpoints in $::env(OUT)"
