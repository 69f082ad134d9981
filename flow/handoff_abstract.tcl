# Hand-off LEF abstract, netlists and pin table of a routed level
read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)
set exact_layers $::env(HANDOFF_EXACT_LAYERS)

# LEF abstract
# Every layer that holds a shape is blocked whole, except the layers in
# HANDOFF_EXACT_LAYERS. Those carry supply straps only (M8 and M9 at the top),
# and keep their real shapes, so that the chip can route between the straps.
write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp

set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set units [$block getDefUnits]
set exact_shapes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $exact_layers} continue
            set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$shape in $pin_boxes} continue
            dict lappend exact_shapes $layer [format "     RECT  %g %g %g %g ;" \
                {*}[lmap value [lrange $shape 1 end] {expr {double($value) / $units}}]]
        }
    }
}

set handle [open $out/$design.lef.tmp]
set lines [split [read $handle] \n]
close $handle
set written {}
set section ""
set layer ""
set kept {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        foreach layer $exact_layers {
            if {$layer ni $written && [dict exists $exact_shapes $layer]} {
                lappend kept "    LAYER $layer ;" {*}[dict get $exact_shapes $layer]
            }
        }
        set section ""
        set layer ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer in $exact_layers} {
            lappend written $layer
            if {[dict exists $exact_shapes $layer]} {
                lappend kept $line {*}[dict get $exact_shapes $layer]
            }
            continue
        }
    } elseif {$section eq "obs" && $layer in $exact_layers} {
        continue
    }
    lappend kept $line
}
set handle [open $out/$design.lef w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $out/$design.lef.tmp

# netlists
# The one without supplies is for timing and simulation, so the physical-only
# cells go. The one with supplies keeps them, for LVS.
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pwr.v

# pin table, each pin on the die edge nearest its shapes
set die [$block getDieArea]
set handle [open $out/${design}_pins.tsv w]
puts $handle "pin\tdirection\tuse\tlayers\tside\tx_um\ty_um"
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set layers {}
    set xs {}
    set ys {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "handoff: pin [$bterm getName] of $design has no shape"
    }
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        set side all
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
    } else {
        set x [lindex $xs 0]
        set y [lindex $ys 0]
        set distance [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    }
    puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] $type \
        [join $layers ,] $side [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $handle
puts "handoff: $design.lef, $design.v, ${design}_pwr.v and ${design}_pins.tsv written"
