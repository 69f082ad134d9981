# Measured Liberty view of a routed level at one corner, with an early and a late
# table for every register output arc and the checks measured from the ports
# The caller has read the design, its Liberty, its extraction (read_spef) and an SDC
# without set_driving_cell, and sets:
#   views_design       cell name
#   views_library      library name
#   views_clock_ports  the clock ports, whose transition indexes every table
#   views_model_file   where write_timing_model's model goes
#   views_liberty_file where the view goes
#   handle             an open report, which gets the arc counts
# flow/tile_views.tcl writes the tile's views with it, and flow/handoff_liberty.tcl
# the top's hand-off view.

# model from the tool
# write_timing_model sets the SDC's derates aside while it runs, writes one table an
# arc from the late analysis, and counts the SDC's output load into the arcs on top
# of their own load axis. Its file gives the arcs and their axes, and the values are
# measured again below.
write_timing_model -library_name $views_library -cell_name $views_design $views_model_file
set model [open $views_model_file]
set lines [split [read $model] "\n"]
close $model

# arcs of the model, and the load axis of each output's tables
set checks {}
set outputs {}
set type ""
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set type ""
        continue
    }
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        if {$type in {setup_rising hold_rising}} {
            lappend checks [list $pin [lindex [split $type _] 0]]
        } elseif {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "views: $pin has a $type arc, which is not written again"
        }
    }
    if {$type eq "rising_edge" && ![dict exists $outputs $pin] && [regexp {index_1\("([^"]*)"\)} $line -> axis]} {
        dict set outputs $pin [lmap load [split $axis ,] {string trim $load}]
    }
}

# transitions of the tables (ps)
# The arcs hold the clock tree's insertion, which grows by about 0.3 ps for every
# ps of transition at clk (SS), so every table is indexed by the clock's
# transition, and the check tables by the data input's as well.
set clock_transitions {0 20 40 80 160}
set data_transitions {0 40 80 160}

# check arcs, with the SDC's derates
# A check value is data delay less clock delay inside the tile, plus the register's
# own check, from the same ends as write_timing_model. The top derates no check
# arc, so the tile's derates go in here. Reconvergence credit is off while the ends
# are ranked, because it comes from the port delays' reference register, which the
# top does not have.
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

set data_ports [get_ports [lsort -unique [lmap arc $checks {lindex $arc 0}]]]
sta::set_crpr_enabled 0
set margins {}
foreach transition $clock_transitions {
    set_input_transition $transition [get_ports $views_clock_ports]
    foreach data_transition $data_transitions {
        set_input_transition $data_transition $data_ports
        foreach arc $checks {
            lassign $arc pin check
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            foreach edge {rise fall} {
                set worst ""
                foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set points [get_property $end points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set clock [ps [$end target_clk_delay]]
                    set margin [ps [$end margin]]
                    set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    dict lappend margins $pin,$check,$edge $worst
                }
            }
        }
    }
}
set_input_transition 0 $data_ports
sta::set_crpr_enabled 1

# register outputs, without derates
# The top derates these arcs itself. Each table is measured at its load points,
# with the load on the port beside the tile's own wire, for the latest (late arc)
# and the earliest (early arc) arrival. The timer keeps a driver's reduced wire
# from the load it first saw (the SDC's), so the extraction is read again at each
# load.
unset_timing_derate
set loads {}
dict for {pin axis} $outputs {
    foreach load $axis {
        dict lappend loads $load $pin
    }
}
set arrivals {}
dict for {load pins} $loads {
    set_load -pin_load $load [all_outputs]
    read_spef $::env(SPEF)
    foreach transition $clock_transitions {
        set_input_transition $transition [get_ports $views_clock_ports]
        foreach pin $pins {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    foreach end [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay \
                                     -group_path_count 1 -endpoint_path_count 1] {
                        set arrival [get_property [lindex [get_property $end points] end] arrival]
                        set slew [get_property [get_ports $pin] slew_${delay}_$edge]
                        dict set arrivals $pin,$edge,$delay,$load,$transition [list $arrival $slew]
                    }
                }
            }
        }
    }
}

# Liberty
# The early arc carries an sdf_cond of its own, so that the reader keeps it beside
# the late arc (it merges arcs that match in pins, type and conditions). With two
# arcs, the early analysis takes the smaller delay and the late one the larger.
proc axis_line {indent index values} {
    return "$indent$index\(\"[join [lmap value $values {format %.5f $value}] {, }]\"\);"
}

proc values_line {indent rows} {
    set text {}
    foreach row $rows {
        lappend text "\"[join [lmap value $row {format %.5f $value}] ,]\""
    }
    return "${indent}values([join $text {, }]);"
}

proc output_rows {pin edge delay item} {
    upvar #0 outputs outputs arrivals arrivals clock_transitions clock_transitions
    set rows {}
    foreach transition $clock_transitions {
        set row {}
        foreach load [dict get $outputs $pin] {
            set key $pin,$edge,$delay,$load,$transition
            if {![dict exists $arrivals $key]} {
                error "views: no $delay $edge path to $pin"
            }
            lappend row [lindex [dict get $arrivals $key] $item]
        }
        lappend rows $row
    }
    return $rows
}

set liberty {}
set group {}
set templates {}
set template_loads {}
set direction ""
set rewritten 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set direction ""
    }

    # a clock transition axis beside every load template
    if {[regexp {^  lu_table_template\((\w+)\)} $line -> template]} {
        lappend templates $template
    }
    if {[llength $templates] && [regexp {^    index_1\("([^"]*)"\)} $line -> axis]} {
        dict set template_loads [lindex $templates end] [lmap load [split $axis ,] {string trim $load}]
    }
    if {[llength $templates] && [regexp {^  (type|cell) ?\(} $line]} {
        lappend liberty "  lu_table_template(check_transition) \{" \
            "    variable_1 : related_pin_transition;" \
            "    variable_2 : constrained_pin_transition;" \
            [axis_line "    " index_1 $clock_transitions] \
            [axis_line "    " index_2 $data_transitions] "  \}"
        foreach template $templates {
            lappend liberty "  lu_table_template(${template}_clock) \{" \
                "    variable_1 : input_net_transition;" \
                "    variable_2 : total_output_net_capacitance;" \
                [axis_line "    " index_1 $clock_transitions] \
                [axis_line "    " index_2 [dict get $template_loads $template]] "  \}"
        }
        set templates {}
    }

    # The output tables hold the tile's own wire, so the output pins take no capacitance.
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$direction eq "output" && [regexp {^(      capacitance : )} $line -> head]} {
        set line ${head}0.0000\;
    }

    if {![llength $group] && ![regexp {^      timing\(\) \{$} $line]} {
        lappend liberty $line
        continue
    }
    lappend group $line
    if {![regexp {^      \}$} $line]} continue

    # one timing group of pin
    set type ""
    regexp {timing_type : (\w+);} [join $group "\n"] -> type
    if {$type ni {setup_rising hold_rising rising_edge}} {
        set liberty [concat $liberty $group]
        set group {}
        continue
    }
    set late {}
    set early {}
    foreach row $group {
        set indent [lindex [regexp -inline {^\s*} $row] 0]
        if {[regexp {^\s*(\w+)\((\w+)\) \{$} $row -> table template]} {
            set edge [expr {$table in {rise_constraint cell_rise rise_transition} ? "rise" : "fall"}]
            set item [expr {[string match cell_* $table] ? 0 : 1}]
            set template [expr {$type eq "rising_edge" ? "${template}_clock" : "check_transition"}]
            lappend late "$indent$table\($template\) \{"
            lappend early "$indent$table\($template\) \{"
        } elseif {[regexp {^\s*index_1\(} $row]} {
            set index [list [axis_line $indent index_1 $clock_transitions] \
                           [axis_line $indent index_2 [dict get $outputs $pin]]]
            lappend late {*}$index
            lappend early {*}$index
        } elseif {[regexp {^\s*values\(} $row] && $type eq "rising_edge"} {
            lappend late [values_line $indent [output_rows $pin $edge max $item]]
            lappend early [values_line $indent [output_rows $pin $edge min $item]]
        } elseif {[regexp {^\s*values\(} $row]} {
            set check [lindex [split $type _] 0]
            set count [llength $data_transitions]
            if {![dict exists $margins $pin,$check,$edge]
                || [llength [dict get $margins $pin,$check,$edge]] != [llength $clock_transitions] * $count} {
                error "views: no $check path from $pin ($edge) at every transition"
            }
            set values [dict get $margins $pin,$check,$edge]
            set rows {}
            for {set first 0} {$first < [llength $values]} {incr first $count} {
                lappend rows [lrange $values $first [expr {$first + $count - 1}]]
            }
            lappend late [axis_line $indent index_1 $clock_transitions] \
                [axis_line $indent index_2 $data_transitions] [values_line $indent $rows]
        } else {
            lappend late $row
            lappend early $row
            if {[regexp {timing_type : rising_edge;} $row]} {
                lappend early {        sdf_cond : "early";}
            }
        }
    }
    set liberty [concat $liberty $late]
    if {$type eq "rising_edge"} {
        set liberty [concat $liberty $early]
    }
    incr rewritten
    set group {}
}
set expected [expr {[llength $checks] + [dict size $outputs]}]
if {$rewritten != $expected} {
    error "views: $rewritten of $expected arcs written"
}
set handle_lib [open $views_liberty_file w]
puts -nonewline $handle_lib [join $liberty "\n"]
close $handle_lib

puts $handle [format "check_arcs %d" [llength $checks]]
puts $handle [format "output_arcs %d" [dict size $outputs]]
puts $handle [format "clock_transitions_ps %s" [join $clock_transitions ,]]
puts $handle [format "data_transitions_ps %s" [join $data_transitions ,]]
close $handle
