# photinia-compact after global placement: scan chains, ID revision ties, spares

source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# The row that holds a span of sites, clear of macros and their halos
proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc snap_to_site {row x} {
    set origin [lindex [$row getOrigin] 0]
    set pitch [[$row getSite] getWidth]
    return [expr {$origin + int(($x - $origin) / $pitch) * $pitch}]
}

# ID revision ties
#
# Each revision bit's tie sits in one row with the tie of the other value
# to its right, the four pairs side by side near the ID read logic. They
# are fixed, so that a change of metal and vias alone can swap a bit.
set ties {}
set loads_x 0
set loads_y 0
set load_count 0
foreach bit {0 1 2 3} {
    set driver [$block findInst core.id_revision_bit$bit]
    set other [$block findInst core.id_revision_bit${bit}_other]
    if {$driver eq "NULL" || $other eq "NULL"} {
        error "ID revision ties of bit $bit are missing"
    }
    if {![$driver isDoNotTouch] || ![$other isDoNotTouch]} {
        error "ID revision ties of bit $bit are not dont_touch"
    }
    lappend ties $driver $other
    set output ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
        error "core.id_revision_bit$bit drives no net"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr loads_x $x
            incr loads_y $y
            incr load_count
        }
    }
}
if {$load_count == 0} {
    error "the ID revision bits have no loads"
}
set width 0
foreach tie $ties {
    incr width [[$tie getMaster] getWidth]
}
set x [expr {$loads_x / $load_count}]
set y [expr {$loads_y / $load_count}]
set row ""
for {set step 0} {$step < 200 && $row eq ""} {incr step} {
    set try_y [expr {$y + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $row_height}]
    set row [row_at $x $try_y $width]
}
if {$row eq ""} {
    error "no row near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um for the ID revision ties"
}
set x [snap_to_site $row $x]
set y [lindex [$row getOrigin] 1]
foreach tie $ties {
    $tie setOrient [$row getOrient]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    puts [format "ID revision tie %-28s %-12s at %9.2f %9.2f" [$tie getName] [[$tie getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x [[$tie getMaster] getWidth]
}

# Spare cells
#
# One cluster at each place of the committed list. Each cell's inputs are
# tied low by a tie cell of its own, placed beside it, and its outputs are
# left open. Ties of their own keep each spare's net to at most three pins
# beside one cell: with one tie for the whole cluster (21 pins on three
# rows), the router joined five of 86 such nets at a point where four wire
# segments meet, and the extractor then read each of those nets in two
# parts. They also let a metal change free one spare by cutting one short
# net, without touching the others. The flip-flop is held in reset with
# its clock and data low, so it joins no clock tree and no scan chain; it is
# not dont_touch, since that stops the tree builder. Everything else is kept
# from repair and resizing.
set cluster_cells {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
    xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 dff sg13g2_dfrbp_1
}
set cluster_rows {{dff} {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1} {mux2 a21oi xor2 buf4}}

set clusters [open $::env(PHOTINIA_SPARE_CLUSTERS)]
set count 0
set kept $ties
set kept_nets {}
foreach line [split [read $clusters] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(spare_\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> cluster centre_x centre_y]} {
        error "spare cluster list: cannot read '$line'"
    }
    set made [dict create]
    dict for {name master} $cluster_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_$name]
        set low [odb::dbNet_create $block ${cluster}_${name}_low]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${cluster}_${name}_tie]
        [$tie findITerm L_LO] connect $low
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        dict set made $name $inst
        dict set made ${name}_tie $tie
        lappend kept_nets $low
    }

    # three rows around the centre, each cell followed by its tie
    set y [expr {round($centre_y * $dbu) - $row_height}]
    foreach names $cluster_rows {
        set x [expr {round(($centre_x - 8.0) * $dbu)}]
        foreach name [concat {*}[lmap one $names {list $one ${one}_tie}]] {
            set inst [dict get $made $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }

    dict for {name inst} $made {
        if {$name ne "dff"} {
            lappend kept $inst
        }
    }
    incr count
}
close $clusters
puts "spare clusters: $count, [expr {$count * 2 * [dict size $cluster_cells]}] cells with their ties"

# global_connect passes over dont_touch cells, so the ties and spares get
# their supplies first and are kept from repair after
foreach inst $kept {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
