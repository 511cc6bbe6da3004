# Feed points of the core supplies for sign-off's drop analysis, printed as
# the sources lines of the [power] table in signoff/photinia.toml
#
#   ODB=build/flow/results/ihp-sg13g2/photinia/base/2_floorplan.odb \
#       openroad -exit -no_init scripts/supply_sources.tcl
#
# A core supply pad drives the supply bus that runs through the pad ring,
# and the bus reaches the core ring through the grid's stubs into the
# neighbouring pads, since the supply pad's own Metal obstruction leaves
# no room for a stub. Each pad therefore feeds the nearest stub on either
# side, at the stub's end in the pad ring.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    # stubs: TopMetal wires that leave the core ring towards the pads
    set stubs {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {[$box xMax] > [$core xMax] + 40 * $dbu} {
                lappend stubs [list east [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
            } elseif {[$box xMin] < [$core xMin] - 40 * $dbu} {
                lappend stubs [list west [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
            } elseif {[$box yMax] > [$core yMax] + 40 * $dbu} {
                lappend stubs [list north [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $box]
            } elseif {[$box yMin] < [$core yMin] - 40 * $dbu} {
                lappend stubs [list south [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $box]
            }
        }
    }

    set points {}
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}}]] {
        set pad [[$block findInst $inst] getBBox]
        set die [$block getDieArea]
        set side [lindex [lsort -stride 2 -index 1 -integer [list \
            west [expr {[$pad xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pad xMax]}] \
            south [expr {[$pad yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pad yMax]}]]] 0]
        set centre [expr {$side in {west east} ? ([$pad yMin] + [$pad yMax]) / 2 : ([$pad xMin] + [$pad xMax]) / 2}]
        set below {}
        set above {}
        foreach stub $stubs {
            lassign $stub stub_side position x y box
            if {$stub_side ne $side} {
                continue
            }
            set distance [expr {$position - $centre}]
            if {$distance < 0 && ($below eq "" || $distance > [lindex $below 0])} {
                set below [list $distance $x $y [[$box getTechLayer] getName]]
            } elseif {$distance >= 0 && ($above eq "" || $distance < [lindex $above 0])} {
                set above [list $distance $x $y [[$box getTechLayer] getName]]
            }
        }
        foreach found [list $below $above] {
            if {$found eq ""} {
                continue
            }
            lassign $found distance x y layer
            lappend points [format {["%s", %.2f, %.2f]} $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    puts "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
