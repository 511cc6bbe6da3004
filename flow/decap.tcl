# photinia-compact: decap in the rows after global routing, ahead of detailed routing
#
# Placed before detailed routing the kit's decap stays clear of M1.b, since
# the router sees its Metal1 and keeps away. The gaps next to the units that
# draw the most current are filled first, the rest of the target is spread
# evenly over the other gaps, and every gap keeps PHOTINIA_DECAP_RESERVE
# free sites at each end for the post-route ECO's resizing and buffers.
# The decap is fixed, so that the ECO's legalizer works around it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reserve $::env(PHOTINIA_DECAP_RESERVE)
set target_ff [expr {$::env(PHOTINIA_DECAP_TARGET_PF) * 1000.0}]

# decap masters, largest first, with their capacitance in fF
set decaps {}
foreach {name capacitance} $::env(PHOTINIA_DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap master $name not found"
    }
    lappend decaps [list $master [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}] $capacitance]
}
set decaps [lsort -integer -decreasing -index 1 $decaps]
set ::photinia_decaps $decaps

# units that switch the most current, and the clock tree's first two levels
proc hot {name} {
    foreach prefix $::env(PHOTINIA_DECAP_HOT) {
        if {[string match $prefix $name]} {
            return 1
        }
    }
    return 0
}

# instances of each row, by the row's lower edge
set by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax] [hot [$inst getName]]]
}

# free gaps between cells: start site, sites, row, hot neighbour
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set cells {}
    if {[dict exists $by_y [$box yMin]]} {
        foreach cell [dict get $by_y [$box yMin]] {
            if {[lindex $cell 1] > $x0 && [lindex $cell 0] < $x1} {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set left $x0
    set left_hot 0
    foreach cell [concat $cells [list [list $x1 $x1 0]]] {
        lassign $cell start end cell_hot
        set sites [expr {($start - $left) / $site_width}]
        if {$sites > 2 * $reserve} {
            lappend gaps [list $row [expr {$left + $reserve * $site_width}] [expr {$sites - 2 * $reserve}] \
                [expr {$left_hot || $cell_hot}]]
        }
        if {$end > $left} {
            set left $end
        }
        set left_hot $cell_hot
    }
}

# Decap cells for a number of sites, largest first, as {master width fF}
proc plan_for {limit} {
    set plan {}
    set used 0
    foreach decap $::photinia_decaps {
        set width [lindex $decap 1]
        while {$used + $width <= $limit} {
            lappend plan $decap
            incr used $width
        }
    }
    return $plan
}

proc capacitance_of {plan} {
    set total 0.0
    foreach decap $plan {
        set total [expr {$total + [lindex $decap 2]}]
    }
    return $total
}

# Sites per gap for a fill fraction, each gap's rounding carried into the next
proc limits_for {gaps fraction} {
    set limits {}
    set carry 0.0
    foreach gap $gaps {
        set sites [lindex $gap 2]
        set want [expr {$sites * $fraction + $carry}]
        set limit [expr {min($sites, int($want))}]
        set used 0
        foreach decap [plan_for $limit] {
            incr used [lindex $decap 1]
        }
        lappend limits $used
        set carry [expr {$want - $used}]
    }
    return $limits
}

set ::photinia_decap_count 0
set ::photinia_decap_area 0.0
proc fill_gap {row start sites plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[$row getSite] getWidth]
    set used 0
    foreach decap $plan {
        incr used [lindex $decap 1]
    }
    set x [expr {$start + (($sites - $used) / 2) * $site_width}]
    set y [lindex [$row getOrigin] 1]
    foreach decap $plan {
        lassign $decap master width capacitance
        set inst [odb::dbInst_create $block $master decap_$::photinia_decap_count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [expr {$width * $site_width}]
        incr ::photinia_decap_count
        set ::photinia_decap_area [expr {$::photinia_decap_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

# the hot gaps whole
set hot_ff 0.0
set rest {}
foreach gap $gaps {
    lassign $gap row start sites gap_hot
    if {$gap_hot} {
        set plan [plan_for $sites]
        fill_gap $row $start $sites $plan
        set hot_ff [expr {$hot_ff + [capacitance_of $plan]}]
    } else {
        lappend rest $gap
    }
}

# The rest evenly: the smallest fill fraction that reaches the target.
proc rest_capacitance {gaps fraction} {
    set total 0.0
    foreach limit [limits_for $gaps $fraction] {
        set total [expr {$total + [capacitance_of [plan_for $limit]]}]
    }
    return $total
}
set needed [expr {$target_ff - $hot_ff}]
set fraction 0.0
if {$needed > 0} {
    set low 0.0
    set high 1.0
    if {[rest_capacitance $rest $high] < $needed} {
        error [format "decap: only %.1f of %.1f pF fit" \
            [expr {($hot_ff + [rest_capacitance $rest $high]) / 1000.0}] [expr {$target_ff / 1000.0}]]
    }
    for {set step 0} {$step < 20} {incr step} {
        set middle [expr {($low + $high) / 2.0}]
        if {[rest_capacitance $rest $middle] >= $needed} {
            set high $middle
        } else {
            set low $middle
        }
    }
    set fraction $high
}
set placed_ff $hot_ff
foreach gap $rest limit [limits_for $rest $fraction] {
    lassign $gap row start sites
    set plan [plan_for $limit]
    fill_gap $row $start $sites $plan
    set placed_ff [expr {$placed_ff + [capacitance_of $plan]}]
}

global_connect

set free_sites 0
foreach gap $gaps {
    incr free_sites [lindex $gap 2]
}
puts [format "decap: %d cells, %.1f pF (%.1f pF next to the hot units), %.0f um2; target %.1f pF" \
    $::photinia_decap_count [expr {$placed_ff / 1000.0}] [expr {$hot_ff / 1000.0}] $::photinia_decap_area \
    [expr {$target_ff / 1000.0}]]
puts [format "decap: %d gaps of %d usable sites, rest filled to %.1f%%, %d sites kept free at each gap's ends" \
    [llength $gaps] $free_sites [expr {100.0 * $fraction}] $reserve]
if {$placed_ff < $target_ff} {
    error [format "decap: %.1f pF placed, under the target of %.1f pF" [expr {$placed_ff / 1000.0}] [expr {$target_ff / 1000.0}]]
}
check_placement -verbose
