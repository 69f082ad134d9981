# Input port registers on early branches of their own
# Input port registers are aimed TOP_PORT_INPUT_EARLY ps ahead of the registers'
# mean, because an input's minimum delay of 0 counts from that mean. Where the
# tree leaves them late, every input bit takes hold cells at FF: top_18's global
# route put 512 hold cells on the 64 scan_in bits, whose registers by the west
# edge sat 53 ps after the mean, and 1,024 and 511 on the weight and activation
# data bits behind their port gates. No leaf near the west edge arrives early
# enough to move them to one by one (top_18: "no better leaf within 60 um").
#
# Here each group of such registers gets a branch of its own from the latest
# node of the ungated tree that can still reach the aim, with delay buffers
# taking up the rest, as the tile branches do:
# - registers on an ungated leaf move to a new leaf buffer at their centre;
# - a clock gate whose registers are all input port registers is fed by the
#   branch instead of its subtree.
# An earlier port register shifts hold onto the paths that it launches (top_18g
# advanced the weight gate by 20 ps without this bound and the top's own group
# rose by 424 hold buffers). So each branch stops short of the aim where the
# worst hold slack at FF of the paths that its registers launch, read before
# any hold repair, would fall under TOP_PORT_FOLLOWER_MARGIN.

set ::port_branches 0

# A tree buffer left without loads, and the ones above it, go.
proc port_branch_prune {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        if {[llength [$net getBTerms]]} { return }
        set driver [port_clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Clock pins (sta pins) of the clk registers, by cell name.
proc port_branch_clock_pins {} {
    lassign [::clock_arrival::measure clk] name pins means
    set found {}
    dict for {pin corners} $pins {
        dict set found [get_full_name [get_cells -of_objects $pin]] $pin
    }
    return $found
}

# SS arrival (ps) at the clock pins, as a mean.
proc port_branch_mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clk_arrival_ps $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The worst hold slack at FF (ps) of the paths that the registers launch, or
# "" with none.
proc port_branch_launch_slack {pins} {
    set worst ""
    foreach pin $pins {
        foreach path [find_timing_paths -from $pin -path_delay min -corner FF -group_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Nodes of the ungated tree, latest first, as {arrival net x y}.
proc port_branch_nodes {} {
    set nodes {}
    foreach {inst net} [ungated_clock_buffers clk_tile_*] {
        if {[string match port_branch_* [$inst getName]]} continue
        set arrival [clk_arrival_ps [sta::find_pin [$inst getName]/Y]]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend nodes [list $arrival $net $x $y]
    }
    return [lsort -real -decreasing -index 0 $nodes]
}

# One group: its clock pins reached through `iterm` (a leaf buffer's or a
# gate's clock input), moved onto a branch aimed at `target` ps at SS.
proc port_branch_build {label iterm pins target nodes master step_dbu delay_master delay_step margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before [port_branch_mean_arrival $pins]
    set slack_before [port_branch_launch_slack $pins]
    lassign [center_dbu $iterm] pin_x pin_y
    set input_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set input_now [clk_arrival_ps $input_pin]
    if {$before eq "" || $input_now eq ""} {
        puts "port branch $label: no clk arrival, left"
        return 0
    }
    set input_target [expr {$input_now - ($before - $target)}]
    set chosen ""
    foreach node $nodes {
        lassign $node arrival net x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$arrival + 30.0 + 0.5 * $distance <= $input_target} {
            set chosen $node
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "port branch %s: %.1f ps, aim %.1f ps, no node early enough" $label $before $target]
        return 0
    }
    lassign $chosen arrival net x y
    set prefix port_branch_[incr ::port_branches]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
    }
    tile_branch $prefix $net $x $y $iterm $master $step_dbu
    # A delay buffer ahead of a loaded branch takes more than its step, so
    # the delays are set in passes from the measured gap.
    set count 0
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        set reached [port_branch_mean_arrival $pins]
        set change [expr {int(floor(($target - $reached) / $delay_step + 0.5))}]
        if {$change == 0} break
        for {set index 0} {$index < $change} {incr index} {
            branch_delay $prefix [incr count] $delay_master
        }
        for {set index 0} {$index < -$change && $count > 0} {incr index} {
            if {[branch_undelay $prefix]} { incr count -1 }
        }
    }
    # the bound from the launched paths
    set held 0
    for {set step 0} {$step < 12} {incr step} {
        estimate_parasitics -placement
        set slack [port_branch_launch_slack $pins]
        if {$slack eq "" || $slack >= $margin} break
        if {$slack_before ne "" && $slack >= $slack_before} break
        branch_delay $prefix [incr count] $delay_master
        incr held
    }
    estimate_parasitics -placement
    set reached [port_branch_mean_arrival $pins]
    set slack [port_branch_launch_slack $pins]
    # A branch that gains less than a delay step goes again: its own clock path
    # shares less with the launched paths' capture clocks, so their hold loses
    # the common path's credit, and the delays that the bound adds can leave the
    # registers later than before (top_19's first tree: 572 to 657 ps).
    set kept [expr {$reached <= $before - $delay_step}]
    puts [format "port branch %s: %d registers, %.1f ps to %.1f ps (aim %.1f ps), from %s at %.1f ps, %d delay buffers (%d for launched hold), launched hold %s to %s ps, %s" \
        $label [llength $pins] $before $reached $target [$net getName] $arrival $count $held \
        [expr {$slack_before eq "" ? "-" : [format %.1f $slack_before]}] [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
        [expr {$kept ? "kept" : "taken off"}]]
    if {$kept} {
        if {$old_net ne "NULL"} {
            port_branch_prune $old_net
        }
        return 1
    }
    destroy_branch $prefix $iterm
    if {$old_net ne "NULL"} {
        $iterm connect $old_net
    }
    estimate_parasitics -placement
    return 0
}

proc port_branches {port_cells master leaf_master step_dbu delay_master delay_step margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set goal [port_clock_goal in]
    lassign [::clock_arrival::measure clk] name all_pins means
    set mean [sta::time_sta_ui [dict get $means SS]]
    set target [expr {$mean + $goal}]
    set clock_pins [port_branch_clock_pins]
    lassign [port_clock_offsets] registers leaves

    # groups: late input port registers by ungated leaf, and gates whose
    # registers are all input port registers
    set by_leaf {}
    set gate_members {}
    set gate_foreign {}
    set insts {}
    dict for {cell entry} $registers {
        lassign $entry offsets net inst
        dict set insts $cell $inst
        set root [port_clock_root $net]
        set input [expr {[dict exists $port_cells $cell] && [dict get $port_cells $cell] eq "in"}]
        if {$root eq "clk"} {
            if {$input && [lindex $offsets 0] - $goal > $::env(TOP_PORT_SKEW)} {
                dict lappend by_leaf [$net getName] $cell
            }
        } elseif {$root ni {ring_clk ""}} {
            dict lappend gate_members $root $cell
            if {!$input} { dict set gate_foreign $root 1 }
        }
    }

    set built 0
    dict for {leaf cells} $by_leaf {
        set nodes [port_branch_nodes]
        set pins [lmap cell $cells {dict get $clock_pins $cell}]
        # a new leaf buffer at the registers' centre
        set xs {}
        set ys {}
        foreach cell $cells {
            lassign [[dict get $insts $cell] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set name port_branch_leaf_[incr ::port_branches]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $name]
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $out
        set old [$block findNet $leaf]
        foreach cell $cells {
            set clock [[dict get $insts $cell] findITerm CLK]
            $clock disconnect
            $clock connect $out
        }
        # The new buffer starts as a copy of the old leaf's, on its input net,
        # so that the registers are timed before their branch is built.
        set old_input [[[port_clock_driver $old] findITerm A] getNet]
        set input [$buffer findITerm A]
        $input connect $old_input
        estimate_parasitics -placement
        incr built [port_branch_build "leaf $leaf" $input $pins $target $nodes $master $step_dbu $delay_master $delay_step $margin]
        if {[$input getNet] eq $old_input} {
            $input disconnect
            # no branch: the registers go back
            foreach cell $cells {
                set clock [[dict get $insts $cell] findITerm CLK]
                $clock disconnect
                $clock connect $old
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
        } else {
            port_branch_prune $old
        }
    }

    dict for {root cells} $gate_members {
        if {[dict exists $gate_foreign $root]} continue
        set pins [lmap cell $cells {dict get $clock_pins $cell}]
        set now [port_branch_mean_arrival $pins]
        if {$now eq "" || $now - $target <= $delay_step} continue
        set gate [$block findInst $root]
        set clock_pin NULL
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq "NULL"} continue
        incr built [port_branch_build "gate $root" $clock_pin $pins $target [port_branch_nodes] \
            $master $step_dbu $delay_master $delay_step $margin]
    }
    puts "port branches built: $built"
}
