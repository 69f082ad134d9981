# Supply pins rebuilt from their shapes on one layer

proc rebuild_supply_pins {layer} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {![llength $straps]} {
            error "pdn: [$bterm getName] has no $layer pin shape"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach strap $straps {
            odb::dbBox_create $bpin {*}$strap
        }
        $bpin setPlacementStatus FIRM
    }
}
