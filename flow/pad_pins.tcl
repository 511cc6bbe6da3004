# Port pins on the bond pads: signals on Metal5, core supplies alone

set block [ord::get_db_block]
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_pads [$inst getBBox]
    }
}
proc on_bond_pad {box bond_pads} {
    foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
            return 1
        }
    }
    return 0
}

# Replace a port's pins by those of its shapes on a bond pad, on a layer.
proc repin {bterm layer bond_pads} {
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[on_bond_pad $box $bond_pads]} {
                lappend kept [list [expr {$layer eq "" ? [$box getTechLayer] : $layer}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach shape $kept {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$shape
        $bpin setPlacementStatus FIRM
    }
    return [llength $kept]
}

# The core grid is built with its TopMetal layers as pins, since pdngen
# joins the ring to the north and south pads only then. Those pins are
# dropped again, so that the supplies are labelled at the bonded pad
# terminals alone.
foreach net {VDD VSS} {
    puts "$net: [repin [lindex [[$block findNet $net] getBTerms] 0] {} $bond_pads] pins, on the bond pads"
}

# No signal may lie above Metal5, so signal ports are pinned on the bond
# pad's Metal5, which the bond pad and the pad join to its TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals [repin $bterm $metal5 $bond_pads]
    }
}
puts "signal ports: $signals pins on Metal5 of the bond pads"
