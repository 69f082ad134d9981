# Scan loads of a net, traced through buffers and inverters
# The caller defines fail. Each load is {port NAME inversions}, {block {INST PIN}
# inversions} or {flop INST inversions}.

proc scan_driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc scan_loads {net inversions {depth 0}} {
    if {$net eq "NULL"} {
        return {}
    }
    set name [string map {\\ {}} [$net getName]]
    if {$depth > 32} {
        fail "$name: more than 32 buffers in a row"
        return {}
    }
    if {[scan_driver_count $net] != 1} {
        fail "net $name: [scan_driver_count $net] drivers"
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match {scan_in\[*\]} $pin]} {
                lappend loads [list block [list $inst $pin] $inversions]
            }
        } elseif {$pin eq "SI"} {
            lappend loads [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB\d)} [$master getName]] && $pin eq "A"} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
        } elseif {[regexp {^(INV|CKINV)} [$master getName]] && $pin eq "A"} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
        }
    }
    return $loads
}
