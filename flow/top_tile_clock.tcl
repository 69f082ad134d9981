# Tile clock branches on the register tree
# A tile clock pin must lead the top registers that it exchanges data with by
# the tile's own insertion delay. Each tile takes its branch from the latest
# node of the ungated register tree that still allows that lead, so that the
# tile and its registers share most of their clock path and on-chip variation
# costs little on the paths between them.

# rise at SS, in ps, or "" where clk does not arrive
proc clk_arrival_ps {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk SS]} { return "" }
    return [sta::time_sta_ui [dict get $arrivals clk SS]]
}

proc tile_insertion_ps {liberty_file} {
    set handle [open $liberty_file]
    set liberty [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $liberty -> insertion]} {
        error "no max_clock_tree_path rise in $liberty_file"
    }
    return $insertion
}

proc center_dbu {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clk pin arrival that each tile needs: the mean arrival of the top
# registers on its data paths, less the tile's insertion.
proc tile_targets {insertion} {
    set targets {}
    foreach tile [get_cells -filter "ref_name == mvu_tile" *] {
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $tile] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk" || [string match scan_* $port]} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set cells [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
            [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
        set sum 0.0
        set count 0
        foreach cell $cells {
            if {[get_property $cell ref_name] eq "mvu_tile"} continue
            foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
                set arrival [clk_arrival_ps $pin]
                if {$arrival eq ""} continue
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {!$count} {
            error "tile clock: no clk register on the data paths of [get_full_name $tile]"
        }
        dict set targets [get_full_name $tile] [expr {$sum / $count - $insertion}]
    }
    return $targets
}

# Buffers of the clk tree that no clock gate lies above, with their output nets.
proc ungated_clock_buffers {skip_pattern} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match $skip_pattern [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found $inst $output
            lappend queue $output
        }
    }
    return $found
}

proc clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # A net named as an instance breaks Verilog readers of the netlist.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# A branch from a tap net at (x0, y0) to a tile clock pin: a buffer beside the
# tap, and repeaters every step along the L-shaped path.
proc tile_branch {prefix tap_net x0 y0 iterm master step_dbu} {
    lassign [center_dbu $iterm] x1 y1
    set count 0
    set net [clock_buffer ${prefix}_$count $master $tap_net $x0 $y0]
    set points {}
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set distance $step_dbu} {$distance < $length - $step_dbu / 2} {set distance [expr {$distance + $step_dbu}]} {
        set along_x [expr {min($distance, abs($x1 - $x0))}]
        set along_y [expr {$distance - $along_x}]
        set x [expr {$x0 + ($x1 >= $x0 ? $along_x : -$along_x)}]
        set y [expr {$y0 + ($y1 >= $y0 ? $along_y : -$along_y)}]
        incr count
        set net [clock_buffer ${prefix}_$count $master $net $x $y]
    }
    $iterm connect $net
    return [expr {$count + 1}]
}

proc destroy_branch {prefix iterm} {
    set block [ord::get_db_block]
    $iterm disconnect
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}

# Put a delay buffer ahead of a branch's first buffer, beside it.
proc branch_delay {prefix index master} {
    set block [ord::get_db_block]
    set head [$block findInst ${prefix}_0]
    set input [$head findITerm A]
    set tap_net [$input getNet]
    lassign [$head getLocation] x y
    $input disconnect
    set net [clock_buffer ${prefix}_delay_$index $master $tap_net $x $y]
    $input connect $net
}

# Take away the delay buffer nearest the branch's first buffer, if any.
proc branch_undelay {prefix} {
    set block [ord::get_db_block]
    set head [$block findInst ${prefix}_0]
    set input [$head findITerm A]
    set net [$input getNet]
    if {![string match ${prefix}_delay_*_out [$net getName]]} { return 0 }
    set delay [$block findInst [string range [$net getName] 0 end-4]]
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
}

proc tile_prefix {tile_name} {
    regsub -all {[^A-Za-z0-9]+} $tile_name _ name
    return clk_tile_[string trim $name _]
}

# The database escapes the brackets in names that the timer gives plain.
proc tile_clock_pin {tile_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $tile_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $tile_name]]
    }
    if {$inst eq "NULL"} {
        error "tile clock: no instance $tile_name"
    }
    return [$inst findITerm clk]
}

# Arrival at every tile clock pin against its target, as {tile arrival target}.
proc tile_leads {targets} {
    set leads {}
    dict for {tile target} $targets {
        set arrival [clk_arrival_ps [sta::find_pin $tile/clk]]
        lappend leads [list $tile $arrival $target]
    }
    return $leads
}
