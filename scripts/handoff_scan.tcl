# Scan chains of a routed level, traced from each scan_in port, with the test protocol
read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)
set max_length $::env(SCAN_MAX_LENGTH)

# chains of the hardened blocks, from their own hand-off description
set block_chains [dict create]
set block_inversions [dict create]
foreach entry [split [string trim $::env(HANDOFF_BLOCK_SCAN)]] {
    lassign [split $entry =] master prefix
    set handle [open ${prefix}_scan_order.tsv]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        lassign [split $line \t] chain position instance cell inverted
        dict lappend block_chains $master,$chain [list $instance $cell $inverted]
    }
    close $handle
    set handle [open ${prefix}_scan_chains.tsv]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        lassign [split $line \t] chain scan_in scan_out clock flops inverting
        dict set block_inversions $master,$chain [expr {$inverting eq "yes"}]
    }
    close $handle
}

proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}
set failures {}

source [file join [file dirname [info script]] scan_loads.tcl]
source $::env(FLOW_DIR)/clock_port.tcl

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]
set chains {}
set order {}
set on_chain [dict create]
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set inversions 0
    set members {}
    set clock ""
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net $inversions]
        if {[llength $loads] != 1} {
            fail "$port: [llength $loads] scan loads after [llength $members] flops"
            break
        }
        lassign [lindex $loads 0] kind target inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "block"} {
            lassign $target inst pin
            set master [[$inst getMaster] getName]
            regexp {\[(\d+)\]} $pin -> inner
            if {![dict exists $block_chains $master,$inner]} {
                fail "$port: enters [$inst getName]/$pin, and $master has no chain $inner in its order"
                break
            }
            foreach flop [dict get $block_chains $master,$inner] {
                lassign $flop name cell inverted
                lappend members [list [string map {\\ {}} [$inst getName]]/$name $cell [expr {($inversions + ($inverted eq "yes")) % 2}]]
            }
            set inversions [expr {$inversions + [dict get $block_inversions $master,$inner]}]
            if {$clock eq ""} { set clock [clock_port $inst 64] }
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            continue
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            fail "$port: $name already on [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $port
        lappend members [list [string map {\\ {}} $name] [[$target getMaster] getName] [expr {$inversions % 2}]]
        if {$clock eq ""} { set clock [clock_port $target 64] }
        set output [$target findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$target findITerm Q]
        }
        set net [$output getNet]
    }
    if {$end eq ""} {
        if {$net eq "NULL"} { fail "$port: the chain stops after [llength $members] flops" }
        continue
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "$port: ends at $end after [llength $members] flops"
        continue
    }
    if {[llength $members] == 0 || [llength $members] > $max_length} {
        fail "$port: [llength $members] flops"
    }
    lappend chains [list $index $port $end $clock [llength $members] [expr {$inversions % 2 ? "yes" : "no"}]]
    set position 0
    foreach member $members {
        lassign $member name cell inverted
        lappend order [list $index [incr position] $name $cell [expr {$inverted ? "yes" : "no"}]]
    }
}

set flops 0
set orphans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend orphans [$inst getName]
        }
    }
}
if {[llength $orphans]} {
    fail "[llength $orphans] of $flops scan flops on no chain, first [lrange $orphans 0 4]"
}
if {![llength $chains]} {
    fail "no chain found"
}
if {[llength $failures]} {
    puts "HANDOFF_SCAN FAIL: [llength $failures] faults"
    exit 1
}

# chain table and order
set handle [open $out/${design}_scan_chains.tsv w]
puts $handle "chain\tscan_in\tscan_out\tclock\tflops\tinverting"
foreach chain $chains {
    puts $handle [join $chain \t]
}
close $handle
set handle [open $out/${design}_scan_order.tsv w]
puts $handle "chain\tposition\tinstance\tcell\tinverted_at_si"
foreach member $order {
    puts $handle [join $member \t]
}
close $handle

# protocol
set lengths [lmap chain $chains {lindex $chain 4}]
set total [tcl::mathop::+ {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set ring_chains [lmap chain $chains {if {[lindex $chain 3] ne "ring_clk"} continue; lindex $chain 0}]
set rows {}
foreach chain $chains {
    lassign $chain index scan_in scan_out clock length inverting
    lappend rows [format "%-7s %-14s %-15s %-9s %6s  %s" $index $scan_in $scan_out $clock $length $inverting]
}
set rule [format "%-7s %-14s %-15s %-9s %6s  %s" ======= ============== =============== ========= ====== =========]
set title "$design scan chains"
set handle [open $out/${design}_scan.rst w]
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "``$design`` has [llength $chains] multiplexed scan chains with $total scan flip-flops in all, at most $longest in one chain."
puts $handle "Chain ``i`` runs from port ``scan_in\[i\]`` to port ``scan_out\[i\]``. The order of every chain is in ``${design}_scan_order.tsv``, position 1 being the flip-flop next to ``scan_in\[i\]``, with instance names as in the netlist but unescaped."
puts $handle "Its column ``inverted_at_si`` says whether a flip-flop takes the complement of the bit at ``scan_in\[i\]``, because ``SDFH`` has only an inverted output."
puts $handle ""
puts $handle "Shift"
puts $handle "-----"
puts $handle ""
if {[$block findBTerm scan_mode] ne "NULL"} {
    puts $handle "Test mode holds ``scan_mode`` high for the whole test, which bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` must be held high during shift."
}
puts $handle "A shift holds ``scan_en`` high, which also opens every clock gate through its test enable, and runs ``clk`` at 10 ns (the period of mode shift in ``${design}_shift.sdc``)."
if {[llength $ring_chains]} {
    puts $handle "Chain [join $ring_chains {, }] holds the ``ring_clk`` flip-flops and shifts on ``ring_clk``, which the tester must drive with the same waveform as ``clk``."
}
if {[$block findBTerm scan_mode] ne "NULL"} {
    puts $handle "``scan_en`` may change only while ``clk`` is stopped, and the next rising ``clk`` edge must come at least six ``clk`` periods after the change, since the place and route constraints give the paths from ``scan_en`` six periods."
} else {
    puts $handle "Both timing modes hold ``scan_en`` constant, so it may change only while ``clk`` is stopped."
}
puts $handle "Inputs change while ``clk`` is low. A bit driven on ``scan_in\[i\]`` before rising edge ``k`` is in position ``p`` after edge ``k + p - 1``, and is seen on ``scan_out\[i\]`` after edge ``k + L - 1`` for a chain of ``L`` flip-flops, inverted when the column ``inverting`` says so."
puts $handle ""
puts $handle "Capture"
puts $handle "-------"
puts $handle ""
puts $handle "A capture lowers ``scan_en`` with ``clk`` stopped, waits six periods, gives one or more ``clk`` edges and raises ``scan_en`` again six periods before the next shift edge."
puts $handle "Only shift has been simulated, every chain at once with every clock gate's functional enable held low."
if {[$block findBTerm scan_mode] ne "NULL"} {
    puts $handle "No timing mode covers capture with ``scan_en`` low and ``scan_mode`` high. Mode func times the same paths with ``scan_mode`` low at 1.176 ns."
} else {
    puts $handle "A capture edge is a functional edge, timed by mode func."
}
puts $handle ""
puts $handle "Chains"
puts $handle "------"
puts $handle ""
puts $handle $rule
puts $handle [format "%-7s %-14s %-15s %-9s %6s  %s" chain scan_in scan_out clock flops inverting]
puts $handle $rule
puts $handle [join $rows \n]
puts $handle $rule
close $handle
puts "handoff scan: $design, [llength $chains] chains, $total flops, $flops of them outside blocks, longest $longest"
