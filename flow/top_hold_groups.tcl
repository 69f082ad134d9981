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
        read_spef -corner $corner $::env(REPORT_PARASITICS)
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

# The loads past a chain of buffers, as iterms (or the net's ports).
proc buffered_loads {inst} {
    set loads {}
    set front [list $inst]
    for {set depth 0} {$depth < 30 && [llength $front]} {incr depth} {
        set next {}
        foreach buffer $front {
            foreach iterm [$buffer getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] { lappend loads [string map {[ \\[ ] \\]} [$bterm getName]] }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set sink [$load getInst]
                    if {[string match BUF* [[$sink getMaster] getName]] && [$sink getName] ne [$inst getName]} {
                        lappend next $sink
                    } else {
                        lappend loads "[$sink getName]/[string map {[ \\[ ] \\]} [[$load getMTerm] getName]]"
                    }
                }
            }
        }
        set front $next
    }
    return $loads
}

# hold buffers and the endpoints past them
set buffer_loads [dict create]
set endpoints [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set loads [buffered_loads $inst]
    dict set buffer_loads [$inst getName] $loads
    foreach load $loads {
        dict set endpoints $load 1
    }
}

# the worst hold path at FF to each endpoint
set scene [sta::find_scene FF]
set table [dict create]
set endpoint_group [dict create]
foreach endpoint [dict keys $endpoints] {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} { set pins [get_ports -quiet $endpoint] }
    if {![llength $pins]} continue
    set paths [find_timing_paths -to $pins -path_delay min -corner FF -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set group [group_of $start $endpoint]
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
        set group port_in
    }
    dict set endpoint_group $endpoint $group
    # sta's clock skew of the path, in seconds
    set skew [expr {[$path clk_skew] * 1e12}]
    set slack [sta::time_sta_ui [$path slack]]
    dict lappend table $group [list $skew $slack]
}

# each buffer counts once, in the group of its first timed endpoint
set buffer_count [dict create]
set buffers [dict size $buffer_loads]
dict for {name loads} $buffer_loads {
    set group untimed
    foreach load $loads {
        if {[dict exists $endpoint_group $load]} {
            set group [dict get $endpoint_group $load]
            break
        }
    }
    dict incr buffer_count $group
}

set handle [open $::env(TOP_REPORTS)/${stage}_hold_groups.txt w]
puts $handle "stage $stage"
puts $handle "hold_buffers $buffers"
puts $handle [format "%-14s %9s %9s %14s %14s %12s" group endpoints buffers skew_mean_ps skew_max_ps slack_min_ps]
foreach group [concat [lmap {name start end} $groups {set name}] port_in top_internal] {
    if {![dict exists $table $group]} continue
    set rows [dict get $table $group]
    set total [expr {[dict exists $buffer_count $group] ? [dict get $buffer_count $group] : 0}]
    set skew_sum 0.0
    set skew_max ""
    set slack_min ""
    foreach row $rows {
        lassign $row skew slack
        set skew_sum [expr {$skew_sum + $skew}]
        if {$skew_max eq "" || $skew > $skew_max} { set skew_max $skew }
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
