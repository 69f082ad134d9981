# mvu_top clock trees, then setup and hold repair at SS and FF

read_db $::env(TOP_DIR)/3_place.odb
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/top_port_clock.tcl
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/4_check_sdc.txt

# settings
set_dont_use [get_lib_cells $::env(DONT_USE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins off the tree
# The tree builder would put the tiles, the SRAMs and the clock gates on one
# macro tree, which reached the farthest tile at 325 ps and pushed the
# registers to 712 ps. So the register tree is built first, the SRAMs are hung
# on it, and the tiles get a tree of their own started early by their
# insertion delay.
set sram_clock_pins {}
set tile_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 mvu_tile}} continue
    set iterm [$inst findITerm clk]
    if {$master eq "mvu_tile"} {
        lappend tile_clock_pins $iterm
    } else {
        lappend sram_clock_pins $iterm
    }
    $iterm disconnect
}

# register trees
# clk reaches the top's registers and its clock gates, whose subtrees the
# builder balances against the ungated registers. ring_clk gets its own small
# tree by the north edge.
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# clk port node
# Branches and register delays start here. A north pin lies over a channel
# that holds no cells, so its node is 2 um into the spine at the channel's
# mouth, where the pin's wire reaches the first rows.
set clk_box [[$block findBTerm clk] getBBox]
switch $::env(TOP_CLK_EDGE) {
    west {
        set port_node [list [expr {[$clk_box xMax] + 2 * $dbu}] [$clk_box yMin]]
    }
    north {
        set spine_top [[$block getDieArea] yMax]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "mvu_tile"} continue
            set box [$inst getBBox]
            if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
                set spine_top [expr {min($spine_top, [$box yMin])}]
            }
        }
        set port_node [list [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] [expr {$spine_top - 2 * $dbu}]]
    }
    default {
        error "TOP_CLK_EDGE is $::env(TOP_CLK_EDGE), not west or north"
    }
}
puts [format "clk port node at %.2f %.2f" {*}[lmap value $port_node {expr {$value / double($dbu)}}]]

# The builder's buffers on a north pin's net go to the node too. Left where
# it puts them, the unbuffered net ran on through the spine to a root 40 um
# further south, and its slew at the node reached 147 ps at SS.
if {$::env(TOP_CLK_EDGE) eq "north"} {
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setLocation {*}$port_node
        }
    }
}

# A leaf net of the register tree that no clock gate lies above.
proc is_ungated_leaf {net} {
    set driver [port_clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    return [expr {[port_clock_root $net] eq "clk"}]
}

# SRAMs on the register tree
# Each SRAM clock pin joins the ungated leaf net whose buffer is nearest to it,
# so that the SRAM is clocked with the registers around it.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    if {![is_ungated_leaf $net]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            set sinks 0
            break
        }
        incr sinks
    }
    if {$sinks == 0} continue
    lappend leaves $net [port_clock_driver $net]
}
if {![llength $leaves]} {
    error "no ungated leaf of the clk tree found for the SRAMs"
}
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {net buffer} $leaves {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    $iterm connect [lindex $best 1]
    puts [format "SRAM %s clocked from %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# tile branches
# Each tile clock pin leads the registers on its data paths by the tile's own
# insertion delay (max_clock_tree_path, rise, in its SS Liberty). Its branch
# starts at the latest node of the ungated register tree from which the lead
# can be met, and delay buffers take up what is left. A branch is aimed ahead
# of its target by TOP_TILE_CLOCK_EARLY ps for every 100 um of its length,
# because a long branch came out up to 44 ps later than the registers once
# routed (top_06), and the global route stage can only add delay to it.
source $::env(FLOW_DIR)/top_tile_clock.tcl
set clk_net [[$block findBTerm clk] getNet]
set tile_master $::env(TOP_CTS_TILE_BUFFER)
set delay_master $::env(TOP_CTS_DELAY_BUFFER)
set window [expr {$::env(TOP_CTS_DELAY_STEP) / 2.0}]
set step_dbu [expr {$::env(TOP_CTS_TRUNK_STEP) * $dbu}]
set tile_insertion [tile_insertion_ps $::env(TILE_LIB_SS)]
set_propagated_clock [all_clocks]

# Put a delay buffer ahead of the register tree, at the clk port node.
proc delay_registers {name} {
    upvar #0 block block delay_master master clk_net clk_net port_node port_node
    set loads {}
    foreach iterm [$clk_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clk_tile_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set net [clock_buffer $name $master $clk_net {*}$port_node]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc branch_aim {target distance} {
    return [expr {$target - $::env(TOP_TILE_CLOCK_EARLY) * $distance / 100.0}]
}

set tile_names {}
foreach cell [get_cells -filter "ref_name == mvu_tile" *] {
    lappend tile_names [get_full_name $cell]
}
set tile_names [lsort -dictionary $tile_names]
set tile_pins {}
foreach tile $tile_names {
    dict set tile_pins $tile [sta::find_pin $tile/clk]
}
set branch_fixed 30.0
set branch_slope 0.5
set delay_step $::env(TOP_CTS_DELAY_STEP)
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set targets [tile_targets $tile_insertion]
    set nodes {}
    foreach {inst net} [ungated_clock_buffers clk_tile_*] {
        set arrival [clk_arrival_ps [sta::find_pin [$inst getName]/Y]]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend nodes [list $arrival $net $x $y]
    }
    # The clk port itself is a node too, for the tiles far from the root.
    lappend nodes [list 0.0 $clk_net {*}$port_node]
    set nodes [lsort -real -decreasing -index 0 $nodes]

    # taps, all tiles at once: a branch that comes out late is taken off and
    # its tile tries an earlier node
    set ceilings [dict create]
    set tapped [dict create]
    set late {}
    foreach tile $tile_names { dict set ceilings $tile 1e9 }
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        foreach tile $tile_names {
            if {[dict exists $tapped $tile]} continue
            set target [dict get $targets $tile]
            set iterm [tile_clock_pin $tile]
            lassign [center_dbu $iterm] pin_x pin_y
            set chosen ""
            foreach node $nodes {
                lassign $node node_arrival net x y
                if {$node_arrival >= [dict get $ceilings $tile]} continue
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$node_arrival + $branch_fixed + $branch_slope * $distance <= [branch_aim $target $distance]} {
                    set chosen [list $node_arrival $net $x $y $distance]
                    break
                }
            }
            # With no node that the estimate allows, the clk port is tried once.
            if {$chosen eq "" && [dict get $ceilings $tile] > 0.0} {
                lassign [lindex $nodes end] node_arrival net x y
                set chosen [list $node_arrival $net $x $y [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
            }
            if {$chosen eq ""} continue
            lassign $chosen node_arrival net x y distance
            tile_branch [tile_prefix $tile] $net $x $y $iterm $tile_master $step_dbu
            dict set tapped $tile [list $node_arrival $distance]
        }
        estimate_parasitics -placement
        set slopes {}
        set removed 0
        dict for {tile tap} $tapped {
            lassign $tap node_arrival distance
            set aim [branch_aim [dict get $targets $tile] $distance]
            set arrival [clk_arrival_ps [dict get $tile_pins $tile]]
            if {$distance > 20} {
                lappend slopes [expr {($arrival - $node_arrival - $branch_fixed) / $distance}]
            }
            if {$arrival > $aim + $window} {
                destroy_branch [tile_prefix $tile] [tile_clock_pin $tile]
                dict unset tapped $tile
                dict set ceilings $tile $node_arrival
                incr removed
            }
        }
        if {[llength $slopes]} {
            set branch_slope [expr {max(0.2, [tcl::mathop::+ {*}$slopes] / [llength $slopes])}]
        }
        puts [format "tile clock: round %d attempt %d, %d tapped, %d taken off, %.2f ps/um" \
            $round $attempt [dict size $tapped] $removed $branch_slope]
        if {[dict size $tapped] == [llength $tile_names] || ($removed == 0 && $attempt > 0)} break
    }
    foreach tile $tile_names {
        if {![dict exists $tapped $tile]} { lappend late $tile }
    }
    if {![llength $late]} break

    # Some tile can't lead by enough even from the earliest node near it, so
    # every branch comes off and the register tree starts later.
    puts "tile clock: late from every node: $late; delaying the register tree"
    foreach tile $tile_names {
        destroy_branch [tile_prefix $tile] [tile_clock_pin $tile]
    }
    delay_registers clk_regs_delay_$round
}
if {[llength $late]} {
    error "tile clock: no branch meets the lead for $late"
}

# delay buffers, in two passes from the measured gap
set delays [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    dict for {tile tap} $tapped {
        set aim [branch_aim [dict get $targets $tile] [lindex $tap 1]]
        set arrival [clk_arrival_ps [dict get $tile_pins $tile]]
        set count [expr {int(floor(($aim - $arrival) / $delay_step + 0.5))}]
        for {set index 0} {$index < $count} {incr index} {
            dict incr delays $tile
            branch_delay [tile_prefix $tile] [dict get $delays $tile] $delay_master
            incr changed
        }
        for {set index 0} {$index < -$count} {incr index} {
            if {[branch_undelay [tile_prefix $tile]]} { incr changed }
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
foreach lead [tile_leads $targets] {
    lassign $lead tile arrival target
    puts [format "tile clock lead: %s arrival %.1f ps, target %.1f ps, aim %.1f ps, tap %.1f ps %.0f um away" \
        $tile $arrival $target [branch_aim $target [lindex [dict get $tapped $tile] 1]] {*}[dict get $tapped $tile]]
}

# input port registers on branches of their own (flow/top_port_gates.tcl),
# with TOP_PORT_BRANCHES = 1 (top_19)
if {$::env(TOP_PORT_BRANCHES)} {
    source $::env(FLOW_DIR)/top_port_registers.tcl
    source $::env(FLOW_DIR)/top_port_gates.tcl
    port_branches [port_registers] $tile_master [lindex $::env(TOP_CTS_BUFFERS) 0] $step_dbu $delay_master $delay_step \
        $::env(TOP_PORT_FOLLOWER_MARGIN)
}

# port registers toward their aim
# Sign-off holds every register on a port path to 58.8 ps of the registers'
# mean arrival, and a late input register fails hold at its port. Output
# registers are aimed at the mean and input registers TOP_PORT_INPUT_EARLY ps
# ahead of it. A port register farther off its aim than TOP_PORT_SKEW moves to
# the leaf of the same gate (or of the ungated tree) within 60 um whose
# registers arrive nearest the aim.
source $::env(FLOW_DIR)/top_port_registers.tcl
set port_cells [port_registers]

# Two passes, because the first pass moves the mean and loads the leaves.
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [::clock_arrival::measure clk] name register_pins means
    set mean [dict get $means SS]

    # leaf nets: mean offset of their registers, gate and driver
    set leaf_offset {}
    set leaf_count {}
    set register_offset {}
    dict for {pin corners} $register_pins {
        set offset [sta::time_sta_ui [expr {[dict get $corners SS] - $mean}]]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict incr leaf_count [$net getName]
        dict set leaf_offset [$net getName] [expr {[dict get $leaf_count [$net getName]] == 1 ? $offset :
            [dict get $leaf_offset [$net getName]] + $offset}]
        set cell [get_cells -of_objects $pin]
        dict set register_offset [get_full_name $cell] [list $offset $net [sta::sta_to_db_inst $cell]]
    }
    set leaves {}
    dict for {name total} $leaf_offset {
        set net [$block findNet $name]
        set driver [port_clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        dict set leaves $name [list [expr {$total / [dict get $leaf_count $name]}] [port_clock_root $net] $driver]
    }

    # A leaf takes only a few more registers, because each one it takes makes it
    # later.
    set moved 0
    set added {}
    dict for {cell direction} $port_cells {
        if {![dict exists $register_offset $cell]} continue
        lassign [dict get $register_offset $cell] offset net inst
        set goal [port_clock_goal $direction]
        if {abs($offset - $goal) <= $::env(TOP_PORT_SKEW)} continue
        if {![dict exists $leaves [$net getName]]} continue
        set root [lindex [dict get $leaves [$net getName]] 1]
        lassign [$inst getLocation] x y
        set best ""
        dict for {name leaf} $leaves {
            lassign $leaf leaf_mean leaf_root driver
            if {$leaf_root ne $root || $name eq [$net getName]} continue
            if {[dict exists $added $name] && [dict get $added $name] >= $::env(TOP_PORT_LEAF_ADD)} continue
            lassign [$driver getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > 60 * $dbu} continue
            if {$best eq "" || abs($leaf_mean - $goal) < abs([lindex $best 0] - $goal)} {
                set best [list $leaf_mean $name]
            }
        }
        if {$best eq "" || abs([lindex $best 0] - $goal) >= abs($offset - $goal) - 5} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
                $iterm connect [$block findNet [lindex $best 1]]
            }
        }
        dict incr added [lindex $best 1]
        incr moved
        puts [format "port register %s: %.1f ps from the mean, moved to %s (%.1f ps)" $cell $offset \
            [lindex $best 1] [lindex $best 0]]
    }
    puts "port registers moved in pass $pass: $moved"
    estimate_parasitics -placement
}

# registers fed one to one by an input port register, onto its leaf
port_follow $port_cells
estimate_parasitics -placement

# long leaves split
# The builder gives a gate's small subtree a single buffer however far its
# sinks lie apart. In top_09 one such leaf ran 170 um along the west edge
# (158.84 ps of clock slew at TT against 60 ps), and another fed a clock gate
# 97 um away. A clock net whose sinks span more than TOP_CTS_LEAF_SPAN um is
# cut into groups along its longer side, and each group gets a buffer at its
# centre, the net's own or a copy of it on the same input net. The groups are
# cut again until no leaf is longer than the span either way. A buffer that
# lies more than twice the span from its leaf's sinks moves to their centre.
# The global router keeps a net that reaches a register or a clock gate to the
# signal layers, whatever the clock layers are (top_10: 40 pins of four
# ring_clk leaves at up to 107 ps of slew at TT, routed on M2 and M3), so the
# span and the buffer's place are what bound a leaf's wire on M2. The ring_clk
# leaves' buffers stood about 90 um west of their sinks (top_11), while leaves
# whose buffer stood up to 35 um away stayed under 75 ps at SS. Moving those
# too took the port registers to 124 ps from the mean at global route (top_11b).
set ::leaf_copies 0
set ::leaf_moves 0
proc split_leaf {net span_dbu} {
    set block [ord::get_db_block]
    set driver [port_clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
    if {[$input getNet] eq "NULL"} { return 0 }
    set sinks {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center_dbu $iterm] x y
        lappend sinks [list $x $y $iterm]
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} { return 0 }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set width [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]

    # buffer far from a short leaf
    if {max($width, $height) <= $span_dbu} {
        lassign [$driver getLocation] x y
        set distance [expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}]
        if {$distance > 2 * $span_dbu} {
            $driver setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            incr ::leaf_moves
            puts [format "leaf %s: buffer moved %.1f um to its sinks" [$net getName] \
                [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        }
        return 0
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set groups {}
    set group {}
    set start ""
    foreach sink [lsort -integer -index $axis $sinks] {
        set position [lindex $sink $axis]
        if {$start ne "" && $position - $start > $span_dbu} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} { set start $position }
        lappend group $sink
    }
    lappend groups $group

    # The group nearest the buffer keeps it.
    lassign [$driver getLocation] driver_x driver_y
    set kept ""
    set nearest ""
    foreach group $groups {
        set distance [tcl::mathfunc::min {*}[lmap sink $group {
            expr {abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y)}}]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set kept $group
        }
    }
    set master [$driver getMaster]
    foreach group $groups {
        set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
        if {$group eq $kept} {
            $driver setLocation $x $y
            continue
        }
        set name leaf_copy_[incr ::leaf_copies]
        set copy [odb::dbInst_create $block $master $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $output
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts [format "leaf %s: sinks over %.1f um, %d groups" [$net getName] \
        [expr {max($width, $height) / double([$block getDbUnitsPerMicron])}] [llength $groups]]
    return [expr {[llength $groups] - 1}]
}

for {set pass 1} {$pass <= 6} {incr pass} {
    set copies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[string match clk_tile_* [$net getName]]} continue
        incr copies [split_leaf $net [expr {$::env(TOP_CTS_LEAF_SPAN) * $dbu}]]
    }
    puts "long leaves, pass $pass: $copies buffer copies, $::leaf_moves buffers moved in all"
    if {$copies == 0} break
}
if {$copies > 0} {
    error "long leaves: still split after $pass passes"
}

# top chains by clock leaf
source $::env(FLOW_DIR)/top_scan_order.tcl
scan_order_by_leaf
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $::env(TOP_REPORTS)/4_tree_skew.txt

detailed_placement

# Port budgets follow the tree: the SDC is read again, so that every port
# delay counts from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/4_check_sdc_tree.txt
estimate_parasitics -placement

# repair at both corners
# Hold is repaired with a margin, because the routed parasitics and the tile's
# own flops read a few ps worse than this estimate.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
top_repair_timing $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set level top
set stage 4_cts
source $::env(FLOW_DIR)/timing.tcl

write_db $::env(TOP_DIR)/4_cts.odb
