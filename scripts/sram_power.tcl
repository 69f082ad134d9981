# Each SRAM's power in signoff's own power table (power/instances.tsv of a whole top run), against 3 mW

set minimum_mw 3.0
set master fakeram_256x64
set report build/signoff_top/power/instances.tsv
if {[info exists ::env(POWER_REPORT)]} {
    set report $::env(POWER_REPORT)
}
set limits signoff/mvu_top.limits.toml
if {[info exists ::env(POWER_LIMITS)]} {
    set limits $::env(POWER_LIMITS)
}
set number {^[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$}

proc fail {message} {
    puts "SRAM_POWER FAIL: $message"
    exit 1
}

# expected instances
set expected [list u_act_mem.u_ram]
for {set tile 0} {$tile < 16} {incr tile} {
    lappend expected "tiles\[$tile\].u_wgt_mem.u_ram"
}

# addition from the limits
# signoff writes its table before it adds power.macro_mw to each SRAM, so the same
# figure is added here, as signoff does for its power and drop figures.
if {![file exists $limits]} {
    fail "$limits missing"
}
set added_mw 0.0
set section ""
set handle [open $limits]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+\s*([^]]+?)\s*\]+$} $line -> section]} {
        continue
    }
    if {($section eq "power.macro_mw" && [regexp "^$master\\s*=\\s*(.+)$" $line -> value])
        || ($section eq "power" && [regexp "^macro_mw\\.$master\\s*=\\s*(.+)$" $line -> value])} {
        if {![regexp $number $value]} {
            fail "$limits: power.macro_mw.$master is not a number ($value)"
        }
        set added_mw $value
    }
}
close $handle

# power table
if {![file exists $report]} {
    fail "$report missing"
}
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle
set header [split [lindex $lines 0] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
    fail "$report has no instance, cell and total_w columns"
}
set found [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[lindex $fields $cell_column] ne $master} continue
    set name [lindex $fields $name_column]
    set watts [lindex $fields $total_column]
    if {![regexp $number $watts]} {
        fail "$name has no power in $report ($watts)"
    }
    dict set found $name [expr {1e3 * $watts}]
}

# each SRAM
puts "sram_power: $report, $master plus $added_mw mW from $limits"
puts [format "%-30s %10s %10s  %s" instance table_mw total_mw result]
set failures {}
foreach name $expected {
    if {![dict exists $found $name]} {
        puts [format "%-30s %10s %10s  %s" $name - - missing]
        lappend failures "$name missing"
        continue
    }
    set table_mw [dict get $found $name]
    set total_mw [expr {$table_mw + $added_mw}]
    set result [expr {$total_mw >= $minimum_mw ? "pass" : "low"}]
    puts [format "%-30s %10.4f %10.4f  %s" $name $table_mw $total_mw $result]
    if {$result ne "pass"} {
        lappend failures [format "%s at %.4f mW" $name $total_mw]
    }
}
foreach name [dict keys $found] {
    if {$name ni $expected} {
        lappend failures "$name is not one of the 17 SRAMs"
    }
}

if {[llength $failures] > 0} {
    set listed [join [lrange $failures 0 3] ", "]
    if {[llength $failures] > 4} {
        append listed " and [expr {[llength $failures] - 4}] more"
    }
    fail "$listed (at least $minimum_mw mW each)"
}
puts "SRAM_POWER PASS: [llength $expected] SRAMs at $minimum_mw mW or more"
