# Hand-off SDC of one mode, written out as the timer resolved it
read_db $::env(IN_DB)
set design [[ord::get_db_block] getName]
set mode $::env(SIGNOFF_MODE)
set work $::env(HANDOFF_WORK)
source $::env(FLOW_DIR)/constraints.tcl

# both corners, with the one extraction at each
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT) $::env(HANDOFF_MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

# The budgets' reference registers are picked with both corners loaded, so
# that each lies near the mean arrival at SS and at FF alike.
set ::clock_tree_built 1
read_constraints $::env(SDC) $work/${design}_${mode}_read_sdc.txt

set handle [open $work/${design}_${mode}_sdc.txt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set name [string tolower $corner]
    puts $handle [format "setup_wns_%s_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "hold_wns_%s_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        puts $handle [format "mean_arrival_%s_%s_ps %.1f" $clock_name $name [mean_clock_arrival $clock_name $corner]]
    }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock_name pin
    puts $handle "reference_pin $clock_name $pin"
}
close $handle

# The SDC names no file and sources nothing, so it reads alone.
write_sdc -no_timestamp $work/${design}_${mode}.sdc.tmp
set handle [open $work/${design}_${mode}.sdc.tmp]
set body [read $handle]
close $handle
set handle [open $::env(HANDOFF_DIR)/${design}_${mode}.sdc w]
puts $handle "# $design constraints in mode $mode, from [file tail $::env(SDC)] as read on the routed layout"
puts $handle "# Times in ps and capacitances in fF. Port budgets count from the clock arrival at the -reference_pin register."
puts -nonewline $handle $body
close $handle
file delete $work/${design}_${mode}.sdc.tmp
