# Scan chains stitched by location after global placement, on the level that the caller sets (tile or top)

set block [ord::get_db_block]

source $::env(FLOW_DIR)/clock_port.tcl

# Register at a tile chain port of the top, found through the port buffers and
# inverters, since synthesis renames an output register after its port.
proc chain_register {bterm} {
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$input && [$iterm isInputSignal]} {
                if {[$master findMTerm SI] ne "NULL" && $pin eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
                    set next [[$inst findITerm Y] getNet]
                }
            } elseif {!$input && [$iterm isOutputSignal]} {
                if {[$master findMTerm SI] ne "NULL"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return NULL
}

# Buffer beside a chain pin of the top.
proc port_buffer {name bterm input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Connect one chain in the given order, moving a synchronizer's first stage
# away from the end. SDFH has only QN, so the chain inverts at every flop.
# The top joins its chain ports after its port buffers went in, so there each
# port gets a buffer of its own beside its pin.
proc stitch {chain flops report} {
    set block [ord::get_db_block]
    if {[llength $flops] > $::env(SCAN_MAX_LENGTH)} {
        error "scan: chain $chain has [llength $flops] flops, over $::env(SCAN_MAX_LENGTH)"
    }
    set last [expr {[llength $flops] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *sync_stage1* [[lindex $flops $position 2] getName]]} break
    }
    if {$position < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$position != $last} {
        set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    }

    # scan_in to the first SI, each QN to the next SI
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    if {$::level eq "top"} {
        set port_net $net
        set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        port_buffer scan_in_${chain}_buffer $scan_in $port_net $net
    }
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # last QN to scan_out, in place of the RTL's tie-off
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[regexp {^TIE(LO|HI)x} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    if {$::level eq "top"} {
        set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
        $scan_out connect $port_net
        port_buffer scan_out_${chain}_buffer $scan_out $net $port_net
    } else {
        $scan_out connect $net
    }
    puts $report "chain $chain flops [llength $flops] first [[lindex $flops 0 2] getName] last [[lindex $flops end 2] getName]"
}

# top chain ports
# The tiles' chains pass straight through the top. The top's own chains are
# the scan ports that the RTL leaves unconnected, and the last of them takes
# the ring_clk flops. Each tile chain has a register beside its scan_in pin and
# one beside its scan_out pin. Both shift their chain's own data, so SI takes
# the net on D and neither joins the top's chains.
set tile_chain_registers {}
if {$level eq "top"} {
    set free_chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free_chains $index
        }
    }
    set free_chains [lsort -integer $free_chains]
    if {[llength $free_chains] < 2} {
        error "scan: the top needs two free chains, found [llength $free_chains]"
    }
    set ring_chain [lindex $free_chains end]
    set core_chains [lrange $free_chains 0 end-1]

    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(?:in|out)\[(\d+)\]$} [$bterm getName] -> index]} continue
        if {$index in $free_chains} continue
        set register [chain_register $bterm]
        if {$register eq "NULL"} {
            error "scan: no port register at [$bterm getName]"
        }
        if {[dict exists $tile_chain_registers $register]} {
            error "scan: [$register getName] serves two chain ports"
        }
        set data [[$register findITerm D] getNet]
        if {$data eq "NULL"} {
            error "scan: [$register getName] has no D net"
        }
        [$register findITerm SI] connect $data
        dict set tile_chain_registers $register [$bterm getName]
    }
}

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[dict exists $tile_chain_registers $inst]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

if {$level eq "tile"} {
    # tile chains
    # The flops are cut into SCAN_CHAINS vertical stripes of equal count, left to
    # right, and chain i runs through stripe i: up its left half and down its right
    # half, so it starts and ends near the port edge.
    set report [open $::env(REPORT_DIR)/4_scan_chains.txt w]
    set chains $::env(SCAN_CHAINS)
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        stitch $chain [concat $up $down] $report
    }
    close $report
} else {
    # top chains by clock
    set core_flops {}
    set ring_flops {}
    foreach flop $flops {
        set inst [lindex $flop 2]
        switch [clock_port $inst 8] {
            clk { lappend core_flops $flop }
            ring_clk { lappend ring_flops $flop }
            default { error "scan: [$inst getName] is clocked by neither clk nor ring_clk" }
        }
    }
    set report [open $::env(TOP_REPORTS)/scan_chains.txt w]

    # The clk flops are cut into bands of equal count from south to north, and
    # each chain runs west to east through its band, from its scan_in pin to its
    # scan_out pin. The ring chain follows.
    set core_flops [lsort -integer -index 1 $core_flops]
    set count [llength $core_chains]
    set per_chain [expr {int(ceil(double([llength $core_flops]) / $count))}]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $core_flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
        stitch [lindex $core_chains $band] [lsort -integer -index 0 $members] $report
    }
    stitch $ring_chain [lsort -integer -index 0 $ring_flops] $report
    close $report
    puts "scan: [llength $core_flops] clk flops on [llength $core_chains] chains, [llength $ring_flops] ring_clk flops on chain $ring_chain,\
        [dict size $tile_chain_registers] port registers on the tile chains"
}
