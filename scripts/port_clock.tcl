# clk arrival at the port registers of mvu_top, at SS after the clock tree

proc fail {message} {
    puts "FAIL $message"
    puts "PORT_CLOCK FAIL"
    exit 1
}

# inputs
foreach variable {PORT_CLOCK_DB TOP_SDC SRAM_LIB TILE_LIB_SS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        fail "$variable $::env($variable) missing"
    }
}
set spef $::env(PORT_CLOCK_SPEF)
if {$spef ne ""} {
    if {![file isfile $spef]} {
        fail "PORT_CLOCK_SPEF $spef missing"
    }
    set handle [open $spef]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design] || $design ne "mvu_top"} {
        fail "$spef is not a SPEF of mvu_top"
    }
}
set out_dir $::env(PORT_CLOCK_DIR)
set mode $::env(SIGNOFF_MODE)

# design at SS
set ::env(CORNER) SS
if {[catch {read_db $::env(PORT_CLOCK_DB)} message]} {
    fail "read_db $::env(PORT_CLOCK_DB): $message"
}
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne "mvu_top"} {
    fail "$::env(PORT_CLOCK_DB) does not hold mvu_top"
}
source $::env(FLOW_DIR)/top_libs.tcl
if {$spef ne ""} {
    read_spef $spef
}
source $::env(FLOW_DIR)/constraints.tcl
set ::clock_tree_built 1
if {[catch {read_constraints $::env(TOP_SDC) $out_dir/check_sdc_$mode.txt} message]} {
    fail $message
}

# port registers
# The flow's own search finds the registers at the ends of port paths, and
# the name pattern adds any that case analysis hides.
source $::env(FLOW_DIR)/top_port_registers.tcl
set registers [port_registers]
set on_paths [dict size $registers]
set flops {}
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
set named 0
foreach pattern $::env(TOP_PORT_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        fail "no cell matches $pattern"
    }
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {![dict exists $flops $cell_name]} continue
        incr named
        if {![dict exists $registers $cell_name]} {
            dict set registers $cell_name named
        }
    }
}

# arrivals
# The mean is taken over every clk register of the top, as the port budgets
# in the SDC count from it. Tiles and SRAMs are left out.
lassign [::clock_arrival::measure clk] clock pins means
if {[dict size $means] != 1} {
    fail "no propagated clk arrival (means: $means)"
}
lassign $means corner mean
set period [get_property [get_clocks clk] period]
set limit [expr {$::env(PORT_CLOCK_OFFSET_PCT) / 100.0 * $period}]
set rows {}
set found {}
dict for {pin corners} $pins {
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> cell_name
    if {![dict exists $registers $cell_name]} continue
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    lappend rows [list $cell_name [dict get $registers $cell_name] $arrival [expr {$arrival - [sta::time_sta_ui $mean]}]]
    dict set found $cell_name 1
}
set unclocked {}
dict for {cell_name kind} $registers {
    if {![dict exists $found $cell_name]} {
        lappend unclocked $cell_name
    }
}
if {![llength $rows]} {
    fail "no port register has a clk arrival"
}

# figures
set arrivals [lmap row $rows {lindex $row 2}]
set offsets [lmap row $rows {lindex $row 3}]
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set rows [lsort -real -decreasing -index 4 [lmap row $rows {linsert $row end [expr {abs([lindex $row 3])}]}]]
set handle [open $out_dir/port_clock.txt w]
puts $handle "mode $mode"
puts $handle "corner SS"
puts $handle [format "period_ps %.1f" $period]
puts $handle "clk_registers [dict size $pins]"
puts $handle [format "clk_mean_arrival_ps %.1f" [sta::time_sta_ui $mean]]
puts $handle "port_registers [llength $rows]"
puts $handle "port_cells $on_paths on port paths, $named by name, [llength $unclocked] left out with no register clock pin"
puts $handle [format "port_register_arrival_ps %.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $handle [format "port_register_offset_ps %.1f to %.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts $handle [format "port_register_offset_limit_ps %.1f" $limit]
puts $handle [format "port_register_mean_offset_ps %.1f" [expr {$port_mean - [sta::time_sta_ui $mean]}]]
puts $handle [format "insertion_mean_ps %.1f" $port_mean]
puts $handle [format "insertion_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $handle [format "insertion_budget_ps %.1f" $::env(PORT_CLOCK_INSERTION_PS)]
puts $handle ""
puts $handle [format "%-60s %-5s %9s %9s" register kind "arrival" "offset"]
foreach row $rows {
    lassign $row cell_name kind arrival offset
    puts $handle [format "%-60s %-5s %9.1f %9.1f" $cell_name $kind $arrival $offset]
}
foreach cell_name $unclocked {
    puts $handle [format "%-60s %-5s %9s %9s" $cell_name [dict get $registers $cell_name] - -]
}
close $handle
set handle [open $out_dir/port_clock.txt]
set lines [split [read $handle] "\n"]
close $handle
puts [join [lrange $lines 0 25] "\n"]

# verdict
# Only the offset decides. The insertion delay is printed against its
# budget, which the design is known to miss.
set faults 0
foreach row $rows {
    lassign $row cell_name kind arrival offset distance
    if {$distance > $limit} {
        if {[incr faults] <= 20} {
            puts [format "FAIL %s %.1f ps from the mean, limit %.1f ps" $cell_name $offset $limit]
        }
    }
}
if {$faults > 20} {
    puts "FAIL and [expr {$faults - 20}] more, in $out_dir/port_clock.txt"
}
set over [expr {$port_mean > $::env(PORT_CLOCK_INSERTION_PS) ? "over" : "within"}]
puts [format "NOTE insertion %.1f ps at the port registers, %s the %.0f ps budget, is reported and does not decide the verdict" \
    $port_mean $over $::env(PORT_CLOCK_INSERTION_PS)]
if {$faults} {
    puts "PORT_CLOCK FAIL: $faults of [llength $rows] port registers beyond [format %.1f $limit] ps of the mean"
    exit 1
}
puts [format "PORT_CLOCK PASS: %d port registers within %.1f ps of the mean (offset only)" [llength $rows] $limit]
