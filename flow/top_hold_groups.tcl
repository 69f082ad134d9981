# mvu_top hold buffers by path group, with the clock skew that each group sees at FF

set stage $::env(REPORT_STAGE)
read_db $::env(TOP_DIR)/$stage.odb
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/${stage}_hold_groups_sdc.txt
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_PARASITICS)]} {
    foreach corner {SS FF} {
        set path [file rootname $::env(REPORT_PARASITICS)]_$corner.spef
        if {![file exists $path]} {
            set path $::env(REPORT_PARASITICS)
        }
        read_spef -corner $corner $path
    }
} else {
    estimate_parasitics -placement
}

# path groups, by start and end
# The first pattern that matches the start, then the end, names the group.
set groups {
    sram_to_tile   {*u_wgt_mem.rdata*}                       {tiles*u_tile/*}
    broadcast      {*bc_act* *stage_act_q* *act_row*}        {tiles*u_tile/*}
    preload        {*pre_data* *pre_lane* *pre_tile*}        {tiles*u_tile/*}
    to_tile        {*}                                       {tiles*u_tile/*}
    drain          {tiles*u_tile/*}                          {*}
    scan           {*}                                       {*/SI scan_out*}
}

proc group_of {start end} {
    foreach {name start_patterns end_patterns} $::groups {
        set start_match 0
        foreach pattern $start_patterns {
            if {[string match $pattern $start]} { set start_match 1 }
        }
        set end_match 0
        foreach pattern $end_patterns {
            if {[string match $pattern $end]} { set end_match 1 }
        }
        if {$start_match && $end_match} { return $name }
    }
    return top_internal
}

# the worst hold path at FF through each hold buffer, and its group
set scene [sta::find_scene FF]
set table [dict create]
set buffer_count [dict create]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set output [get_pins -quiet "[$inst getName]/Y"]
    set paths {}
    if {[llength $output]} {
        set paths [find_timing_paths -through $output -path_delay min -corner FF -group_path_count 1]
    }
    if {![llength $paths]} {
        dict incr buffer_count untimed
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set group [group_of $start $endpoint]
    if {$start eq "scan_en"} {
        set group scan_enable
    } elseif {[llength [get_ports -quiet $start]]} {
        set group port_in
    }
    dict incr buffer_count $group
    # sta's clock skew of the path, in seconds
    dict set table $group $endpoint [list [expr {[$path clk_skew] * 1e12}] [sta::time_sta_ui [$path slack]]]
}

set handle [open $::env(TOP_REPORTS)/${stage}_hold_groups.txt w]
puts $handle "stage $stage"
puts $handle "hold_buffers $buffers"
puts $handle [format "%-14s %9s %9s %14s %14s %12s" group endpoints buffers skew_mean_ps skew_widest_ps slack_min_ps]
foreach group [concat [lmap {name start end} $groups {set name}] scan_enable port_in top_internal] {
    if {![dict exists $table $group]} continue
    set rows [dict values [dict get $table $group]]
    set total [expr {[dict exists $buffer_count $group] ? [dict get $buffer_count $group] : 0}]
    set skew_sum 0.0
    set skew_max ""
    set slack_min ""
    foreach row $rows {
        lassign $row skew slack
        set skew_sum [expr {$skew_sum + $skew}]
        if {$skew_max eq "" || abs($skew) > abs($skew_max)} { set skew_max $skew }
        if {$slack_min eq "" || $slack < $slack_min} { set slack_min $slack }
    }
    puts $handle [format "%-14s %9d %9d %14.1f %14.1f %12.1f" $group [llength $rows] $total \
        [expr {$skew_sum / [llength $rows]}] $skew_max $slack_min]
}
if {[dict exists $buffer_count untimed]} {
    puts $handle "untimed_buffers [dict get $buffer_count untimed]"
}
close $handle
set handle [open $::env(TOP_REPORTS)/${stage}_hold_groups.txt]
puts [read $handle]
close $handle
