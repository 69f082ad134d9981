# Clock tree sinks far from their driver, moved to a nearer driver of the same tree level
# The tree builder clusters sinks on its own estimate of the wire, and can hang
# a few sinks of one cluster far from the others. top_22's ring_clk tree kept a
# level-one buffer, clkbuf_1_1_0_ring_clk, by the ring pins at the north-west
# corner, driving two loads there and four (two level-two buffers and two leaf
# copies) about 200 um away in the spine beside the ring's registers. The net,
# 56.7 fF, gave its far end 333 ps of slew at SS against the Liberty's 320 ps,
# and made the registers behind it late enough to miss hold from ring_in by
# 10.5 ps at FF. The slew is the wire's: a BUFx24 in place of the BUFx12 left
# 319.8 ps at SS, so no resize mends it. The other level-one buffer's net,
# clknet_1_0_0_ring_clk, already passes 4.4 um from those four loads.
#
# clock_far_sink_moves finds, on every clock net driven from a clock port
# through buffers and inverters, the sinks farther than far_distance (um,
# Manhattan, pin to pin) from the net's driver. Where another net of the same
# clock port and tree level has a driver nearer to those sinks' centre and a
# pin within short_wire (um) of it, the sinks move there. At 100 um the rule
# would also move sinks of the core clock's delay buffer nets (delaynet_7_clk
# reaches 125 um), which the tree stage balanced as they are; at 150 um only
# ring_clk's four sinks move on top_22's route, and two clk_regs nets keep
# three far sinks for want of a nearer driver of their level.
#
# The moves change no cell, so the ECO passes the two nets of each move to
# eco_end, which removes their wires.

# The tree level of every net fed from a clock input port through buffers and
# inverters, as net name -> {port level}
proc clock_levels {} {
    set levels [dict create]
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set front [list $net]
        set level 0
        while {[llength $front]} {
            set next {}
            foreach net $front {
                dict set levels [$net getName] [list [$port getName] $level]
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    if {![$sink isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set front $next
            incr level
        }
    }
    return $levels
}

proc clock_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock moves: [$iterm getName] has no location"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The moves as a flat list {net target sinks ...}
proc clock_far_sink_moves {far_distance short_wire} {
    set block [ord::get_db_block]
    set levels [clock_levels]
    set moves {}
    dict for {name level} $levels {
        set net [$block findNet $name]
        set driver [clock_driver_pin $net]
        if {$driver eq "NULL"} continue
        set origin [clock_pin_xy $driver]
        set far {}
        set centre {0.0 0.0}
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set xy [clock_pin_xy $sink]
            if {[clock_distance $xy $origin] > $far_distance} {
                lappend far $sink
                set centre [lmap c $centre s $xy {expr {$c + $s}}]
            }
        }
        if {![llength $far]} continue
        set centre [lmap c $centre {expr {$c / [llength $far]}}]

        set target NULL
        set best $short_wire
        dict for {other other_level} $levels {
            set candidate [$block findNet $other]
            set candidate_driver [clock_driver_pin $candidate]
            if {$other eq $name || $other_level ne $level || $candidate_driver eq "NULL"} continue
            if {[clock_distance [clock_pin_xy $candidate_driver] $centre] >= [clock_distance $origin $centre]} continue
            foreach pin [$candidate getITerms] {
                set wire [clock_distance [clock_pin_xy $pin] $centre]
                if {$wire < $best} {
                    set best $wire
                    set target $candidate
                }
            }
        }
        if {$target eq "NULL"} {
            puts [format "clock moves: %s keeps %d sinks beyond %.0f um, no nearer driver of its level" \
                $name [llength $far] $far_distance]
            continue
        }
        puts [format "clock moves: %d sinks of %s at (%.1f, %.1f) move to %s, %.1f um from them" \
            [llength $far] $name {*}$centre [$target getName] $best]
        lappend moves $net $target $far
    }
    return $moves
}

# Reconnects the sinks, and returns the nets that lost or gained a pin
proc clock_apply_moves {moves} {
    set changed {}
    foreach {net target sinks} $moves {
        foreach sink $sinks {
            puts "clock moves: [$sink getName] from [$net getName] to [$target getName]"
            $sink disconnect
            $sink connect $target
        }
        lappend changed $net $target
    }
    return $changed
}
