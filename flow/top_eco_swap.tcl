# mvu_top's threshold-voltage swaps on the routed database after the last ECO
# The last ECO routes every signal net again from the guides, and that route
# moves slack by tens of picoseconds (top_19: setup +24.9 ps in the ECO's
# session before the route, -22.9 ps on the route's extraction, and sign-off
# -7.0 ps at res_ready to result_flags[3]). So the last ECO's own repair cannot
# promise the result, and a further ECO of the same kind would move other paths
# again. This stage changes no wire: it swaps cells on the worst setup paths to
# their SLVT twins, which have the same footprint and pin shapes, so that the
# route and its extraction stay exactly as they are and the next report reads
# what the swaps did. Each session loads one corner and one mode, as sign-off
# reads them, with the SDC as sign-off reads it (scan_en held by case analysis).
#
# SWAP_PHASE = setup (SS, mode func): while setup at SS is under
#   TOP_SWAP_SETUP_MARGIN, the worst path's slowest cell that has an SLVT twin,
#   is no hold buffer and is no clock cell, takes its twin. A swap that does not
#   raise the path's slack, or after which the hold slack through the cell at
#   SS falls under TOP_SWAP_HOLD_SCREEN, is put back, and the cell is not tried
#   again. At most TOP_SWAP_LIMIT swaps.
# SWAP_PHASE = hold (FF, in the mode SIGNOFF_MODE): the list so far is applied;
#   a swap after which the hold slack through the cell at FF falls under
#   TOP_LAST_ECO_HOLD_MARGIN, and under its value before the swaps, is taken
#   off the list.
# The list is $TOP_REPORTS/6_4_swaps.txt, one swap a line: instance, master
# before, master after. The phase that runs with SWAP_WRITE = 1 writes
# 6_4_swap.odb with the list applied.

set phase $::env(SWAP_PHASE)
set mode $::env(SIGNOFF_MODE)
if {$phase eq "setup"} {
    set corner SS
} elseif {$phase eq "hold"} {
    set corner FF
} else {
    error "swap: SWAP_PHASE is $phase, not setup or hold"
}
set list_file $::env(TOP_REPORTS)/6_4_swaps.txt

read_db $::env(TOP_DIR)/6_3_eco.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT)] {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(TILE_LIB_$corner)
# The extraction comes before the SDC, as in sign-off: the SDC counts the port
# budgets from the register nearest the mean clock arrival (at_mean_arrival),
# which it finds when it is read. Read before the extraction, it took
# column_pre_data[30] on top_19 (712.5 ps late at SS, where sign-off's
# scan_out[74] reads 685.7 ps), so that input paths read 26.8 ps worse than in
# sign-off and output paths as much better.
read_spef $::env(TOP_DIR)/6_3_eco.spef
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/6_4_check_sdc_${phase}_$mode.txt

set report [open $::env(TOP_REPORTS)/6_4_swap_${phase}_$mode.txt w]
proc note {text} {
    puts "swap: $text"
    puts $::report $text
}

# The worst path over every path group, with the given delay type
proc worst_path {min_max} {
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "swap: no timed path"
    }
    return $worst
}

# The worst hold slack (ps) through an instance's outputs
proc hold_through {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "swap: no hold slack through $inst"
    }
    return $worst
}

# The SLVT twin of a master, or "" where there is none
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */$twin]] || [[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

proc read_swaps {} {
    set swaps {}
    if {![file exists $::list_file]} {
        error "swap: no list $::list_file from the setup phase"
    }
    set handle [open $::list_file]
    foreach line [split [string trim [read $handle]] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "swap: unread line in $::list_file: $line"
        }
        lappend swaps $line
    }
    close $handle
    return $swaps
}

proc write_swaps {swaps} {
    set handle [open $::list_file w]
    foreach swap $swaps {
        puts $handle [join $swap " "]
    }
    close $handle
}

proc master_of {inst} {
    return [[[ord::get_db_block] findInst $inst] getMaster]
}

if {$phase eq "setup"} {
    set target $::env(TOP_SWAP_SETUP_MARGIN)
    set screen $::env(TOP_SWAP_HOLD_SCREEN)
    set swaps {}
    set tried [dict create]
    set path [worst_path max]
    note [format "setup at SS before the swaps: %.1f ps at %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path endpoint]]]
    while {[sta::time_sta_ui [$path slack]] < $target} {
        if {[llength $swaps] >= $::env(TOP_SWAP_LIMIT)} {
            note "stopped at TOP_SWAP_LIMIT ($::env(TOP_SWAP_LIMIT) swaps)"
            break
        }
        # the cells of the data path, with the delay from their input to output
        set candidates {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                lassign $previous before_pin before_arrival
                set inst [get_full_name [get_cells -of_objects $pin]]
                if {$inst eq [get_full_name [get_cells -quiet -of_objects $before_pin]]} {
                    lappend candidates [list [expr {$arrival - $before_arrival}] $inst]
                }
            }
            set previous [list $pin $arrival]
        }
        set chosen ""
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            set inst [lindex $candidate 1]
            if {[dict exists $tried $inst]} continue
            dict set tried $inst 1
            set master [[master_of $inst] getName]
            if {[regexp {^(HB|SDF|DFF|DHL|DLL|ICG)} $master]
                || [sta::is_clock [lindex [get_pins -of_objects [get_cells $inst] -filter "direction == output"] 0]]} {
                continue
            }
            set twin [slvt_twin $master]
            if {$twin ne ""} {
                set chosen [list $inst $master $twin]
                break
            }
        }
        if {$chosen eq ""} {
            note [format "no cell left to swap on the worst path, %.1f ps at %s" [sta::time_sta_ui [$path slack]] \
                [get_full_name [get_property $path endpoint]]]
            break
        }
        lassign $chosen inst master twin
        set endpoint [get_property $path endpoint]
        set before [sta::time_sta_ui [$path slack]]
        replace_cell $inst $twin
        set after [get_property $endpoint slack_max]
        set hold [hold_through $inst]
        if {$after <= $before || $hold < $screen} {
            replace_cell $inst $master
            note [format "%s %s to %s put back: endpoint %.1f to %.1f ps, hold through it %.1f ps at SS" \
                $inst $master $twin $before $after $hold]
        } else {
            lappend swaps $chosen
            note [format "%s %s to %s: endpoint %.1f to %.1f ps, hold through it %.1f ps at SS" \
                $inst $master $twin $before $after $hold]
        }
        set path [worst_path max]
    }
    note [format "setup at SS after %d swaps: %.1f ps at %s" [llength $swaps] [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path endpoint]]]
    write_swaps $swaps
} else {
    set margin $::env(TOP_LAST_ECO_HOLD_MARGIN)
    set swaps [read_swaps]
    set before [dict create]
    foreach swap $swaps {
        dict set before [lindex $swap 0] [hold_through [lindex $swap 0]]
    }
    note [format "hold at FF in %s before the swaps: %.1f ps" $mode [sta::time_sta_ui [[worst_path min] slack]]]
    foreach swap $swaps {
        lassign $swap inst master twin
        if {[[master_of $inst] getName] ne $master} {
            error "swap: $inst is [[master_of $inst] getName], not $master"
        }
        replace_cell $inst $twin
    }
    set kept {}
    foreach swap $swaps {
        lassign $swap inst master twin
        set hold [hold_through $inst]
        set was [dict get $before $inst]
        if {$hold < $margin && $hold < $was} {
            replace_cell $inst $master
            note [format "%s back to %s: hold through it %.1f ps at FF, %.1f ps before" $inst $master $hold $was]
        } else {
            lappend kept $swap
        }
    }
    note [format "hold at FF in %s with %d swaps: %.1f ps" $mode [llength $kept] [sta::time_sta_ui [[worst_path min] slack]]]
    write_swaps $kept
}

if {[info exists ::env(SWAP_WRITE)] && $::env(SWAP_WRITE)} {
    write_db $::env(TOP_DIR)/6_4_swap.odb
    note "wrote 6_4_swap.odb"
}
close $report
