# Timing ECO on a routed database
# The caller reads the database, the Liberty, the SDC and the routed parasitics
# (read_spef), then calls eco_repair. Only nets whose pins were added, moved or
# resized lose their wires; the router then routes those and leaves the rest.

# Every placed instance with its master and location, to find what a repair touched.
proc eco_snapshot {} {
    set shot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set shot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $shot
}

# The signal nets on an instance that is new, moved, or has a new master.
proc eco_touched_nets {before} {
    set nets [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    puts "eco: $changed instances new, moved or resized"
    return [dict values $nets]
}

# Repair setup and hold on the annotated parasitics, legalize, and strip the
# wires of every touched net for the router. Returns the number of such nets.
proc eco_repair {hold_margin} {
    set before [eco_snapshot]
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin -skip_last_gasp
    detailed_placement
    set touched [eco_touched_nets $before]
    set stripped 0
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    global_route -end_incremental
    puts "eco: [llength $touched] nets touched, $stripped wires removed"
    return [llength $touched]
}
