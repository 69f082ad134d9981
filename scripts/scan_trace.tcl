# Scan chains traced through a netlist, and the setup of the shift testbench

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
# A hardened block with scan chains is read from its own netlist, which the
# link flattens into the design, so its chains are traced flop by flop.
foreach netlist [split [string trim $::env(BLOCK_NETLISTS)]] {
    read_verilog $netlist
}
link_design $::env(DESIGN)
set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)

set failures {}
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Hierarchical reference to an instance of the flattened design. An unescaped
# slash separates the levels, and each level is an escaped identifier.
proc reference {name} {
    set levels {}
    foreach level [split [string map [list \\/ \x01] $name] /] {
        lappend levels "\\[plain [string map [list \x01 /] $level]] "
    }
    return [join $levels .]
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

source [file join [file dirname [info script]] scan_loads.tcl]

# scan flops and clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        lappend flops [$inst getName]
    } elseif {[regexp {^ICG} [$master getName]]} {
        lappend gates [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        fail "[plain [$inst getName]] ([$master getName]) is not a scan flop"
    }
}

# chains, from each scan_in port
set chains {}
set on_chain [dict create]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        fail "$port: unconnected"
        continue
    }
    set members {}
    set inversions 0
    set end ""
    while {1} {
        set loads [scan_loads $net $inversions]
        if {[llength $loads] != 1} {
            set names [lmap load [lrange $loads 0 3] {
                lassign $load kind target
                switch $kind {
                    port {set target}
                    block {lassign $target inst pin; string cat [plain [$inst getName]] / $pin}
                    default {plain [$target getName]}
                }
            }]
            fail "$port: [llength $loads] scan loads after [llength $members] flops, first $names"
            set end broken
            break
        }
        lassign [lindex $loads 0] kind target inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "block"} {
            lassign $target inst pin
            set end "[$inst getName]/$pin"
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            fail "$port: [plain $name] already on [dict get $on_chain $name]"
            set end broken
            break
        }
        dict set on_chain $name $port
        lappend members $name
        set flop [$block findInst $name]
        set output [$flop findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$flop findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "$port: [plain $name] drives nothing"
            set end broken
            break
        }
    }
    if {$end eq "broken"} continue
    if {[string match {*/scan_in\[*\]} $end]} {
        fail "$port: enters [plain $end] after [llength $members] flops, and the block's netlist was not given"
        continue
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "$port: ends at $end after [llength $members] flops"
        continue
    }
    if {[llength $members] > $max_length} {
        fail "$port: [llength $members] flops, over $max_length"
    }
    if {[llength $members] == 0} {
        fail "$port: no flops"
        continue
    }
    lappend chains [list $index [llength $members] $inversions [plain [lindex $members 0]] [plain [lindex $members end]]]
}

set orphans {}
foreach flop $flops {
    if {![dict exists $on_chain $flop]} {
        lappend orphans $flop
    }
}
if {[llength $orphans] > 0} {
    fail "[llength $orphans] of [llength $flops] scan flops on no chain, first [lmap name [lrange $orphans 0 4] {plain $name}]"
}
if {[llength $chains] == 0} {
    fail "no chain found"
}

# report
set report [open $::env(OUT_DIR)/chains.txt w]
puts $report "port flops inversions first last"
foreach chain $chains {
    puts $report $chain
}
close $report
puts "scan_trace: [llength $chains] chains hold [dict size $on_chain] of [llength $flops] scan flops, [llength $gates] clock gates"

# testbench setup: chain table, design instance with every other input tied off,
# and the forces that close every clock gate's functional enable
set setup [open $::env(OUT_DIR)/scan_setup.vh w]
set longest 0
foreach chain $chains {
    set longest [expr {max($longest, [lindex $chain 1])}]
}
puts $setup "localparam CHAINS = [llength $chains];"
puts $setup "localparam LONGEST = $longest;"
puts $setup "integer port \[0:CHAINS-1\];"
puts $setup "integer length \[0:CHAINS-1\];"
puts $setup "integer inversions \[0:CHAINS-1\];"
puts $setup "initial begin"
set position 0
foreach chain $chains {
    lassign $chain index length inversions
    puts $setup "    port\[$position\] = $index; length\[$position\] = $length; inversions\[$position\] = $inversions;"
    incr position
}
puts $setup "end"
puts $setup ""

set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [$bterm getIoType]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
}
set scan_ports [dict get $widths scan_in]
puts $setup "reg clk;"
puts $setup "reg scan_en;"
puts $setup "reg \[CHAINS-1:0\] chain_in;"
puts $setup "wire \[$scan_ports-1:0\] scan_in;"
puts $setup "wire \[$scan_ports-1:0\] scan_out;"
set used {}
set position 0
foreach chain $chains {
    puts $setup "assign scan_in\[[lindex $chain 0]\] = chain_in\[$position\];"
    lappend used [lindex $chain 0]
    incr position
}
for {set bit 0} {$bit < $scan_ports} {incr bit} {
    if {$bit ni $used} {
        puts $setup "assign scan_in\[$bit\] = 1'b0;"
    }
}
set connections {}
dict for {name width} $widths {
    set direction [dict get $directions $name]
    if {$name in {scan_in scan_out} || $direction eq "OUTPUT"} {
        lappend connections ".$name\($name\)"
    } elseif {[string match *clk $name]} {
        lappend connections ".$name\(clk\)"
    } elseif {$name eq "scan_en"} {
        lappend connections ".$name\(scan_en\)"
    } elseif {$name in {scan_mode rst_n ring_rst_n}} {
        lappend connections ".$name\(1'b1\)"
    } else {
        lappend connections [format ".%s({%d{1'b0}})" $name [expr {max($width, 1)}]]
    }
}
dict for {name width} $widths {
    if {[dict get $directions $name] eq "OUTPUT" && $name ne "scan_out"} {
        puts $setup "wire \[[expr {max($width, 1) - 1}]:0\] $name;"
    }
}
puts $setup "$::env(DESIGN) dut ([join $connections {, }]);"
puts $setup ""
puts $setup "localparam GATES = [llength $gates];"
puts $setup "task close_gates;"
puts $setup "begin"
foreach gate $gates {
    puts $setup "    force dut.[reference $gate].ENA = 1'b0;"
}
puts $setup "end"
puts $setup "endtask"
close $setup

if {[llength $failures] > 0} {
    puts "SCAN_TRACE FAIL: [llength $failures] faults"
    exit 1
}
puts "SCAN_TRACE PASS"
