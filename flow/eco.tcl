# Timing ECO on a routed database
# The caller reads the database, the Liberty, the SDC and the routed parasitics
# (read_spef), then makes its edits between eco_begin and eco_end, and routes.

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

# An ECO opens with a snapshot and the router's incremental mode, so that it
# sees every connection that the edits change.
proc eco_begin {} {
    set ::eco_before [eco_snapshot]
    global_route -start_incremental
}

# An ECO closes by legalizing and routing again. The router routes every net
# that has guides, and a session's global route gives every net guides, so
# wires kept on untouched nets stood in the way of their own new routes: on
# the routed tile, 261 hold buffers gave over 220,000 violations in the first
# pass, with the untouched nets' guides cleared too. So every signal wire goes,
# the new guides stay, and the router routes the whole design again. Returns
# the number of nets that the edits touched.
proc eco_end {extra_nets} {
    detailed_placement
    set touched [dict create]
    foreach net [concat [eco_touched_nets $::eco_before] $extra_nets] {
        dict set touched [$net getName] $net
    }
    global_route -end_incremental
    set stripped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    puts "eco: [dict size $touched] nets touched, every signal wire removed ($stripped)"
    return [dict size $touched]
}
