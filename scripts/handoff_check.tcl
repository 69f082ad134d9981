# Read-back of one level's hand-off views, a fresh session for each set of them
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set session $::env(CHECK_SESSION)

# Messages of a command, and a stop on any warning or error among them but
# those that match allowed.
proc read_clean {label command {allowed {^$}}} {
    set log $::work/check_read_[pid].txt
    tee -file $log -quiet $command
    set handle [open $log]
    set messages [lsearch -all -inline -not -regexp [split [read $handle] \n] $allowed]
    close $handle
    file delete $log
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$label does not read clean:\n$messages"
    }
}

proc read_cells {corner} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT) $::env(HANDOFF_MACRO_LIBS_$corner)] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)] {
        read_lef $lef
    }
}

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return -
    }
    return [format %.1f $value]
}

# Each port's worst setup and hold slack, less the clock ports and those
# that the SDC holds constant.
proc write_port_slacks {path sdc} {
    set skipped {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }
    set handle [open $sdc]
    foreach {match port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $handle]] {
        lappend skipped $port
    }
    close $handle
    set handle [open $path w]
    puts $handle "port\tdirection\tsetup_ps\thold_ps"
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $skipped} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        puts $handle "$port\t$direction\t[slack_text [get_property $object slack_max]]\t[slack_text [get_property $object slack_min]]"
    }
    close $handle
}

switch $session {
    netlist {
        # netlist, SPEF and the SDC of one mode at one corner
        set corner $::env(CORNER)
        set mode $::env(SIGNOFF_MODE)
        set name [string tolower $corner]
        read_physical
        read_cells $corner
        read_clean "$design.v" "read_verilog $views/$design.v"
        read_clean "$design.v" "link_design $design"
        read_clean "$design.spef" "read_spef $views/$design.spef"
        read_clean "${design}_$mode.sdc" "read_sdc $views/${design}_$mode.sdc"

        set handle [open $work/${design}_check_netlist_${mode}_$name.txt w]
        puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
        puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
        tee -variable annotation -quiet {report_parasitic_annotation}
        puts $handle "annotation [join [split [string trim $annotation] \n] {; }]"

        # clock arrival at each reference pin, late and early
        set handle_sdc [open $views/${design}_$mode.sdc]
        set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle_sdc]]]
        close $handle_sdc
        foreach reference $references {
            regexp {\{([^\}]+)\}} $reference -> pin
            set object [get_pins $pin]
            puts $handle [format "reference %s %.3f %.3f" $pin \
                [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
        }
        close $handle
        if {$mode eq "func"} {
            write_port_slacks $work/${design}_check_ports_netlist_$name.tsv $views/${design}_func.sdc
        }
    }
    power {
        # netlist with supply pins
        read_physical
        read_cells SS
        read_clean "${design}_pwr.v" "read_verilog $views/${design}_pwr.v"
        # Taps and fill have no timing view, and the SRAM's names no supply pin.
        read_clean "${design}_pwr.v" "link_design $design" \
            {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell|STA-0201\] .* port (VDD|VSS) not found}
        set block [ord::get_db_block]
        set supplies 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    incr supplies
                }
            }
        }
        if {$supplies == 0} {
            error "${design}_pwr.v connects no supply pin"
        }
        set handle [open $work/${design}_check_power.txt w]
        puts $handle "instances [llength [$block getInsts]]"
        puts $handle "supply_connections $supplies"
        close $handle
    }
    model {
        # LEF abstract and Liberty at one corner, timed as the macro alone
        set corner $::env(CORNER)
        set name [string tolower $corner]
        read_physical
        read_clean "$design.lef" "read_lef $views/$design.lef"
        read_cells $corner
        read_clean "${design}_$name.lib" "read_liberty $views/${design}_$name.lib"
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "$design.lef has no macro $design"
        }

        # boundary netlist: the macro alone, every signal pin on a port of its name
        set widths [dict create]
        set directions [dict create]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set port [$mterm getName]
            set bit -1
            regexp {^(.*)\[(\d+)\]$} $port -> port bit
            dict set directions $port [string tolower [$mterm getIoType]]
            if {![dict exists $widths $port] || $bit + 1 > [dict get $widths $port]} {
                dict set widths $port [expr {$bit + 1}]
            }
        }
        set declarations {}
        set connections {}
        dict for {port width} $widths {
            set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
            lappend declarations "    [dict get $directions $port] $range$port;"
            lappend connections ".$port\($port\)"
        }
        set handle [open $work/${design}_check_boundary.v w]
        puts $handle "module ${design}_boundary ([join [dict keys $widths] {, }]);"
        puts $handle [join $declarations \n]
        puts $handle "    $design u_macro ([join $connections {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $work/${design}_check_boundary.v
        read_clean "${design}_$name.lib with $design.lef" "link_design ${design}_boundary"

        # The SDC of mode func, with each reference pin's arrival from the
        # netlist session folded into its delay. The derates stay out, because
        # the model's arcs carry them, and so does any line on an inner object.
        set arrivals [dict create]
        set handle [open $work/${design}_check_netlist_func_$name.txt]
        foreach line [split [read $handle] \n] {
            if {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> pin late early]} {
                dict set arrivals $pin [list $late $early]
            }
        }
        close $handle
        set handle [open $views/${design}_func.sdc]
        set lines [split [string map [list \\\n { }] [read $handle]] \n]
        close $handle
        set handle [open $work/${design}_check_model_$name.sdc w]
        foreach line $lines {
            if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind delay middle pin rest]} {
                lassign [dict get $arrivals $pin] late early
                set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
                # Inputs launch from the reference pin's arrival on their own
                # side. Outputs are captured by it on the other side.
                if {$kind eq "input"} {
                    set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
                } else {
                    set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
                }
                set line "$command $delay $middle $rest"
            }
            if {[regexp {^set_timing_derate|get_pins|get_cells|get_nets|get_lib_cells|^current_design} $line]} continue
            puts $handle $line
        }
        close $handle
        read_clean "${design}_func.sdc for the model" "read_sdc $work/${design}_check_model_$name.sdc"

        set handle [open $work/${design}_check_model_$name.txt w]
        puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
        puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
        close $handle
        write_port_slacks $work/${design}_check_ports_model_$name.tsv $views/${design}_func.sdc
    }
    default {
        error "handoff check: unknown session $session"
    }
}
puts "handoff check: $design $session done"
