# Hand-off Liberty of a routed level at one corner, with the clock's insertion in its arcs
read_db $::env(IN_DB)
set design [[ord::get_db_block] getName]
set corner $::env(CORNER)
set work $::env(HANDOFF_WORK)
source $::env(FLOW_DIR)/constraints.tcl
source /opt/signoff/sdc.tcl

# One corner a session: with both loaded, the fast model would get the slow
# clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT) $::env(HANDOFF_MACRO_LIBS_$corner)] {
    read_liberty $lib
}
read_spef $::env(SPEF)

# The hand-off SDC of mode func, without its driving cells, which
# write_timing_model would count into every arc.
set handle [open $::env(HANDOFF_DIR)/${design}_func.sdc]
set lines [split [string map [list \\\n { }] [read $handle]] \n]
close $handle
set handle [open $work/${design}_model.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $handle $line
    }
}
close $handle
read_constraints $work/${design}_model.sdc $work/${design}_model_read_sdc_$corner.txt

set name [string tolower $corner]
set handle [open $work/${design}_liberty_$name.txt w]
foreach clock [all_clocks] {
    puts $handle [format "mean_arrival_%s_ps %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $handle

# The view: the tile's measured writer, with an early and a late table for every
# register output arc, so that hold at an output reads through the view as on
# the routed level. write_timing_model alone writes one late table an arc, and
# hold through release 1.0's top view read better than on the routed top. The
# tile's hand-off view is the one that the top was built with (HANDOFF_LIBERTY_COPY).
if {$::env(HANDOFF_LIBERTY_COPY) eq ""} {
    set views_design $design
    set views_library ${design}_$name
    set views_clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend views_clock_ports [get_name $source]
        }
    }
    set views_model_file $work/${design}_model_$name.lib
    set views_liberty_file $::env(HANDOFF_DIR)/${design}_$name.lib
    set handle [open $work/${design}_liberty_$name.txt a]
    source $::env(FLOW_DIR)/views_liberty.tcl
}
