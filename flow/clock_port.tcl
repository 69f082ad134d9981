# Clock port of a register, traced back through buffers, inverters and clock gates

# The name is empty when no port lies within depth_limit cells.
proc clock_port {inst depth_limit} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < $depth_limit && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}
