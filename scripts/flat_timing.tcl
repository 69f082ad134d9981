# Flat timing of mvu_top with every tile from its own routed netlist and parasitics (sta)

set verdicts {timing FLAT_TIMING loop ACCUMULATE_LOOP}

proc fail {message} {
    puts "FAIL $message"
    foreach check $::env(FLAT_CHECKS) {
        puts "[dict get $::verdicts $check] FAIL at $::env(FLAT_CORNER) in $::env(SIGNOFF_MODE)"
    }
    exit 1
}

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLAT_DIR)
set name ${corner}_$mode
puts "flat timing of mvu_top at $corner in $mode"

# inputs
foreach variable {TOP_NETLIST TILE_NETLIST TILE_SPEF TOP_SDC SRAM_LIB} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        fail "$variable $::env($variable) missing"
    }
}
# An empty TOP_SPEF is allowed while the top is not routed. The top's nets
# are then timed without wires and the report says so.
set top_spef $::env(TOP_SPEF)
if {$top_spef ne "" && ![file isfile $top_spef]} {
    fail "TOP_SPEF $top_spef missing"
}
set libraries [concat $::env(LIBS_${corner}_LVT) $::env(LIBS_${corner}_SLVT) $::env(SRAM_LIB)]
foreach library $libraries {
    if {![file isfile $library]} {
        fail "Liberty $library missing"
    }
}

# design name in each SPEF header
foreach {spef design} [list $::env(TILE_SPEF) mvu_tile $top_spef mvu_top] {
    if {$spef eq ""} continue
    set handle [open $spef]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> found]} {
        fail "$spef has no *DESIGN line"
    }
    if {$found ne $design} {
        fail "$spef is for $found, not $design"
    }
}

# libraries and netlists
# the kit's own Liberty suppression, in sta's spelling
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design mvu_top} message]} {
    fail "link_design mvu_top: $message"
}

# tiles, ordered by index
set tiles {}
foreach cell [get_cells -filter "ref_name == mvu_tile" *] {
    set path [get_full_name $cell]
    if {![regexp {^tiles\[(\d+)\]\.u_tile$} $path -> index]} {
        fail "tile instance $path does not follow tiles\[t\].u_tile"
    }
    lappend tiles [list $index $path]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != $::env(FLAT_TILES)} {
    fail "[llength $tiles] tiles, expected $::env(FLAT_TILES)"
}
foreach tile $tiles {
    set path [lindex $tile 1]
    if {![llength [get_cells -quiet $path/*]]} {
        fail "$path has no cells: mvu_tile is a black box, not read from $::env(TILE_NETLIST)"
    }
}

# parasitics
# Every tile takes the same SPEF through its own instance path. A name that
# the reader cannot find is a warning in sta, so the warnings are kept and
# counted.
set spef_log $out_dir/${name}_spef.log
sta::redirect_file_begin $spef_log
set read_error ""
foreach tile $tiles {
    if {[catch {read_spef -path [lindex $tile 1] $::env(TILE_SPEF)} message]} {
        set read_error "[lindex $tile 1]: $message"
        break
    }
}
if {$read_error eq "" && $top_spef ne ""} {
    if {[catch {read_spef $top_spef} message]} {
        set read_error "top: $message"
    }
}
sta::redirect_file_end
if {$read_error ne ""} {
    fail "read_spef $read_error"
}
set handle [open $spef_log]
set spef_warnings [regexp -all -line {^Warning} [read $handle]]
close $handle

# annotation inside each tile
# A driver inside a tile must be annotated unless its net has no load (the
# tree's dummy loads) or leaves the tile through a port. sta does not join the
# two levels' networks of a net that crosses a tile port, so such a net keeps
# the wire of one level only, even with the top's SPEF read. Its driver is
# counted apart.
set annotation_log $out_dir/${name}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_log
set handle [open $annotation_log]
set lines [split [read $handle] "\n"]
close $handle
set first [lindex $tiles 0 1]
set tile_ports {}
foreach pin [get_pins -of_objects [get_cells $first]] {
    dict set tile_ports [string range [get_full_name $pin] [string length $first/] end] 1
}
foreach tile $tiles {
    set missing([lindex $tile 0]) 0
    set listed([lindex $tile 0]) 0
}
set section ""
set boundary 0
set partial 0
foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found (\d+) partially} $line -> partial]} {
        set section partial
        continue
    }
    if {$section ne "unannotated" || ![regexp {^ (tiles\\\[(\d+)\\\]\.u_tile/\S+)$} $line -> escaped index]} continue
    # A tile without parasitics lists every driver, so the search stops early.
    if {[incr listed($index)] > 1000} {
        incr missing($index)
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $escaped]]
    if {$pin eq ""} {
        incr missing($index)
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[dict exists $tile_ports [get_name $net]]} {
        incr boundary
        continue
    }
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    incr missing($index)
}
set annotation_faults 0
foreach tile $tiles {
    lassign $tile index path
    if {$missing($index)} {
        puts "FAIL $path: $missing($index) drivers without parasitics"
        incr annotation_faults
    }
}
if {$annotation_faults} {
    fail "$annotation_faults tiles not annotated, see $annotation_log"
}

# accumulate loop groups, one per tile
# LOOP_REGISTERS holds the tile's own patterns, which are taken inside each
# tile instance.
set checks $::env(FLAT_CHECKS)
set faults(loop) 0
if {"loop" in $checks} {
    foreach tile $tiles {
        lassign $tile index path
        set registers {}
        foreach pattern $::env(LOOP_REGISTERS) {
            set cells [get_cells -quiet $path/$pattern]
            if {![llength $cells]} {
                puts "FAIL $path: loop pattern $pattern matches nothing"
                incr faults(loop)
            }
            set registers [concat $registers $cells]
        }
        if {[llength $registers]} {
            group_path -name loop_$index -from $registers -to $registers
        }
    }
    if {$faults(loop)} {
        fail "$faults(loop) loop patterns match nothing"
    }
}

# constraints, with the clocks propagated as after the tree
set ::clock_tree_built 1
sta::redirect_file_begin $out_dir/${name}_sdc.log
set sdc_error [catch {read_sdc $::env(TOP_SDC)} message]
sta::redirect_file_end
if {$sdc_error} {
    fail "read_sdc $::env(TOP_SDC): $message"
}
set handle [open $out_dir/${name}_sdc.log]
set sdc_messages [read $handle]
close $handle
if {[regexp {Warning|Error} $sdc_messages]} {
    fail "$::env(TOP_SDC) does not read clean, see $out_dir/${name}_sdc.log"
}

# sta gives INF where nothing is constrained, which counts as a missing figure
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return [format %.1f $value]
}

set figures [dict create]
dict set figures tiles [llength $tiles]
dict set figures top_parasitics [expr {$top_spef eq "" ? "none" : "read"}]
dict set figures spef_warnings $spef_warnings
dict set figures annotation_faults $annotation_faults
dict set figures port_drivers_unannotated $boundary
dict set figures drivers_partly_annotated $partial
set required {}

# slack, unconstrained endpoints and worst paths
if {"timing" in $checks} {
    dict set figures setup_wns_ps [figure [sta::worst_slack -max]]
    dict set figures setup_tns_ps [figure [sta::total_negative_slack -max]]
    dict set figures hold_wns_ps [figure [sta::worst_slack -min]]
    dict set figures hold_tns_ps [figure [sta::total_negative_slack -min]]

    check_setup -verbose -unconstrained_endpoints > $out_dir/${name}_unconstrained.txt
    set handle [open $out_dir/${name}_unconstrained.txt]
    set count 0
    regexp {(\d+) unconstrained endpoint} [read $handle] -> count
    close $handle
    dict set figures unconstrained_endpoints $count

    # Clock gates that pass no rising edge of their clock. A gate held open by case
    # analysis must pass both edges; one that passes only the falling edge leaves every
    # flop behind it untimed (the kit's ICG model, see scripts/icg_liberty.py).
    set blocked {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        set gate_name [get_full_name $gate]
        set rises 0
        foreach edge [get_timing_edges -from [get_pins $gate_name/CLK] -to [get_pins $gate_name/GCLK]] {
            if {[$edge is_disabled_constant] || [$edge is_disabled_cond_default] || [$edge is_disabled_constraint]} continue
            foreach arc [$edge timing_arcs] {
                if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} {
                    set rises 1
                }
            }
        }
        if {!$rises} {
            lappend blocked $gate_name
        }
    }
    dict set figures clock_gates_without_rise [llength $blocked]

    # Registers without a timed check at any data pin. check_setup counts no endpoint
    # that case analysis makes constant, nor a register that no clock edge reaches, so a
    # register whose data is tied by the netlist, or that sits behind a blocked gate, is
    # found here.
    set data_pins [all_registers -edge_triggered -data_pins]
    set timed [dict create]
    foreach delay {min max} {
        foreach path [find_timing_paths -to $data_pins -path_delay $delay -endpoint_path_count 1 \
                          -group_path_count [llength $data_pins] -unique_paths_to_endpoint] {
            dict set timed [get_full_name [[get_property $path endpoint] instance]] 1
        }
    }
    set untimed {}
    foreach register [all_registers -edge_triggered -cells] {
        if {![dict exists $timed [get_full_name $register]]} {
            lappend untimed [get_full_name $register]
        }
    }
    dict set figures untimed_registers [llength $untimed]
    set handle [open $out_dir/${name}_untimed.txt w]
    puts $handle "[llength $blocked] clock gates without a rising edge"
    foreach gate $blocked {
        puts $handle "  $gate"
    }
    puts $handle "[llength $untimed] registers without a timed data pin"
    foreach register $untimed {
        puts $handle "  $register"
    }
    close $handle

    foreach side {setup hold} delay {max min} {
        report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $out_dir/${name}_$side.txt
        report_checks -path_delay $delay -group_path_count 20 -format end -digits 1 > $out_dir/${name}_${side}_end.txt
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            break
        }
        dict set figures ${side}_worst_path $worst
    }
    lappend required setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unconstrained_endpoints \
        clock_gates_without_rise untimed_registers setup_worst_path hold_worst_path
}

# accumulate loop slack per tile
if {"loop" in $checks} {
    close [open $out_dir/${name}_loop.txt w]
    foreach tile $tiles {
        lassign $tile index path
        report_checks -path_delay max -path_group loop_$index -format end -digits 1 >> $out_dir/${name}_loop.txt
        set slack ""
        foreach found [find_timing_paths -path_group loop_$index -path_delay max -group_path_count 1] {
            set slack [figure [get_property $found slack]]
        }
        dict set figures loop_wns_ps_tile_$index $slack
        lappend required loop_wns_ps_tile_$index
    }
}

# report
set handle [open $out_dir/$name.txt w]
puts $handle "flat_timing $corner $mode"
dict for {key value} $figures {
    puts $handle "$key $value"
}
close $handle
set handle [open $out_dir/$name.txt]
puts [string trimright [read $handle]]
close $handle

# verdict
set faults(inputs) 0
if {$spef_warnings} {
    puts "FAIL $spef_warnings warnings from read_spef, in $spef_log"
    incr faults(inputs)
}
set faults(timing) 0
foreach key $required {
    set check [expr {[string match loop_* $key] ? "loop" : "timing"}]
    set value [dict get $figures $key]
    if {$value eq ""} {
        puts "FAIL $key missing from the report"
        incr faults($check)
    } elseif {[string match *_ps* $key] && $value < 0} {
        puts "FAIL $key $value"
        incr faults($check)
    }
}
# An untimed flop is not a pass, in either mode.
if {"timing" in $checks} {
    if {[dict get $figures unconstrained_endpoints]} {
        puts "FAIL [dict get $figures unconstrained_endpoints] unconstrained endpoints, in $out_dir/${name}_unconstrained.txt"
        incr faults(timing)
    }
    if {[dict get $figures clock_gates_without_rise]} {
        puts "FAIL [dict get $figures clock_gates_without_rise] clock gates pass no rising clock edge, in $out_dir/${name}_untimed.txt"
        incr faults(timing)
    }
    if {[dict get $figures untimed_registers]} {
        puts "FAIL [dict get $figures untimed_registers] registers without a timed data pin, in $out_dir/${name}_untimed.txt"
        incr faults(timing)
    }
}
if {"timing" in $checks} {
    foreach side {setup hold} {
        set handle [open $out_dir/${name}_$side.txt]
        if {![regexp {slack} [read $handle]]} {
            puts "FAIL no path in $out_dir/${name}_$side.txt"
            incr faults(timing)
        }
        close $handle
    }
}
set note ""
if {$top_spef eq ""} {
    set note ", with no parasitics on the top's own nets"
}
set status 0
foreach check $checks {
    if {$faults(inputs) + $faults($check)} {
        puts "[dict get $verdicts $check] FAIL at $corner in $mode: [expr {$faults(inputs) + $faults($check)}] faults"
        set status 1
    } else {
        puts "[dict get $verdicts $check] PASS at $corner in $mode$note"
    }
}
exit $status
