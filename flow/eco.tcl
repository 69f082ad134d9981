# Timing ECO on a routed database
# The caller reads the routed database as the router wrote it, never one that
# has been extracted in the same session, then the Liberty, the SDC and the
# route's parasitics (read_spef), and makes its edits between eco_begin and eco_end.

# Every placed instance with its master and location, to find what a repair touched.
proc eco_snapshot {} {
    set shot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set shot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $shot
}

# An instance that is new, moved or resized since the snapshot
proc eco_changed {inst} {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    return [expr {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $now}]
}

# The signal nets on an instance that is new, moved, or has a new master.
proc eco_touched_nets {} {
    set nets [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_changed $inst]} {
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

# Extraction of a written database, in a session of its own
# extract_parasitics rewrites every wire of the database in memory: it drops
# the router's patches and chains the paths so that the router, reading them
# back, finds breaks and shorts on nets it never touched. The ECO session
# itself is never extracted, so that it can route again on its own wires.
proc eco_extract {db spef log} {
    set script [format {
        if {[catch {
            read_db %s
            extract_parasitics -ext_model_file %s
            write_spef %s
        } message]} {
            puts $message
            exit 1
        }
    } $db $::env(RCX_RULES) $spef]
    file delete $spef
    exec openroad -no_init -no_splash -threads [ord::thread_count] << $script > $log 2>@1
    if {![file exists $spef]} {
        error "eco: no parasitics from $db, see $log"
    }
}

# The resizer's repairs on a routed design
# repair_timing and repair_design take a routed design's parasitics to be the
# detailed route's, and give each net that they change no parasitics at all
# (EST-0027: wire load models, which this kit does not have). top_12's ECO so
# read a hold buffer's net as its pin load alone: it put up to five hold buffers
# on the SRAM address paths, read +0.8 ps of setup at SS in its session, and
# -134.8 ps on the extraction after the route. Here the nets keep the route's
# extraction until a repair changes them, and a changed net is estimated from
# its placement, as before the route. The global router's estimate is not
# taken: with it the hold repair legalized the whole placement at each pass
# (2,384 cells moved or new on top_12's route, 4,258 nets to route again).
proc eco_repair {script} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    est::set_parasitics_src placement
    set failed [catch {uplevel 1 $script} message options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $message
}

# Every signal wire off the design, for a route from the guides alone
proc eco_strip_wires {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: $removed wires removed, the route starts from the guides"
    return $removed
}

proc eco_begin {} {
    set ::eco_before [eco_snapshot]
    global_route -start_incremental
}

# Only new and resized cells may move in legalization, so the wires of every
# other cell stay valid. The touched nets lose their wires and get new guides.
# Every other net keeps its wires and its guides: the router then works in its
# incremental mode, routes only the nets without wires in its first passes, and
# may rip up a kept net near a violation later, within that net's own guides.
proc eco_end {extra_nets} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![eco_changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "eco: legalization with the old cells locked failed ($message), legalizing all cells"
        detailed_placement
    }

    set touched [dict create]
    foreach net [concat [eco_touched_nets] $extra_nets] {
        dict set touched [$net getName] $net
    }
    set stripped 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    global_route -end_incremental
    puts "eco: [dict size $touched] nets touched, $stripped wires removed"
    return [dict size $touched]
}

# detailed_route, again after DRT-1231
# The router can stop on a pin without an access point next to the new cells
# (top_09: u_drain_bus.columns[1].up_drn_tile[3]/D, in the third pass). The nets
# on that pin's instance lose their wires and the router starts again, up to
# five times.
proc eco_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        set stripped 0
        foreach pin [lsort -unique $pins] {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 on $pin, whose instance is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr stripped
            }
        }
        puts "eco: DRT-1231 on [join [lsort -unique $pins]], $stripped wires removed, routing again (attempt $attempt)"
    }
    error "eco: the detailed route still stops on DRT-1231 after five attempts"
}
