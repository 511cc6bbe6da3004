# photinia-compact after the routed ECO: the router's leftover violations
#
# Sourced at the end of the derivative's POST_DETAIL_ROUTE_TCL, after
# eco.tcl. The router's last report (5_route_drc.rpt) names the nets of each
# violation it could not clear. In run H the router ended with two Metal5
# shorts of one signal net against the SRAM grid's VSS at a macro's top
# edge, unchanged over 60 iterations. The net's global route ran on Metal5
# in the row of routing cells (7.2 um) that holds the macro's edge and the
# grid's top VSS strap, and came down on Metal4 in the same row, where only
# the row's top 2.5 um is free on either layer; the router, which keeps to
# its guides, crossed the strap. A new global route of the net gave the same
# row. Here each named net's guides grow by one routing cell on every side
# (two in a second round), the net and every signal net with a wire within
# a few microns of the violation lose their wires, and the router routes
# them again among the others. At most PHOTINIA_ROUTE_REPAIR_ROUNDS rounds;
# whatever is left stays in the report for sign-off to judge. With no
# violation left this does nothing.

proc photinia_route_violations {report} {
    set found {}
    if {![file exists $report]} {
        error "route repair: no router report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} {
                    lappend nets $net
                }
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend found [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
        } elseif {[string trim $line] ne ""} {
            error "route repair: cannot read '$line' in $report"
        }
    }
    return $found
}

# whether a wire has a segment or via within one of the windows (DBU boxes)
proc photinia_wire_near {wire windows} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last {}
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {$last eq {}} {
            set last [list $x $y]
        }
        lassign $last px py
        set x0 [expr {min($x, $px)}]; set x1 [expr {max($x, $px)}]
        set y0 [expr {min($y, $py)}]; set y1 [expr {max($y, $py)}]
        foreach window $windows {
            lassign $window a b c d
            if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
                return 1
            }
        }
        set last [list $x $y]
    }
    return 0
}

set photinia_rounds [expr {[info exists ::env(PHOTINIA_ROUTE_REPAIR_ROUNDS)] ? $::env(PHOTINIA_ROUTE_REPAIR_ROUNDS) : 2}]
set photinia_window 5.0
# the routing cell of the global route (the router reports GCELLGRID STEP 7200)
set photinia_gcell 7200
set photinia_report $::env(REPORTS_DIR)/5_route_drc.rpt
set photinia_block [ord::get_db_block]
set photinia_dbu [$photinia_block getDbUnitsPerMicron]
for {set round 1} {$round <= $photinia_rounds} {incr round} {
    set violations [photinia_route_violations $photinia_report]
    if {![llength $violations]} {
        puts "route repair: no violation left in $photinia_report"
        break
    }
    set names [dict create]
    set windows {}
    foreach violation $violations {
        lassign $violation type nets box layer
        puts "route repair round $round: $type on $layer at $box, nets $nets"
        foreach net $nets {
            dict set names $net 1
        }
        lassign $box x0 y0 x1 y1
        lappend windows [lmap value [list [expr {$x0 - $photinia_window}] [expr {$y0 - $photinia_window}] \
                                          [expr {$x1 + $photinia_window}] [expr {$y1 + $photinia_window}]] \
                             {expr {round($value * $photinia_dbu)}}]
    }
    set rerouted {}
    foreach net [$photinia_block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set take [dict exists $names [$net getName]]
        if {!$take} {
            set take [photinia_wire_near [$net getWire] $windows]
        }
        if {$take} {
            lappend rerouted $net
        }
    }
    puts "route repair round $round: [llength $rerouted] nets routed again"
    set grow [expr {$round * $photinia_gcell}]
    set die [$photinia_block getDieArea]
    foreach net $rerouted {
        odb::dbWire_destroy [$net getWire]
        if {![dict exists $names [$net getName]]} {
            continue
        }
        # the named nets' guides, each one routing cell wider on every side
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
                [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}] \
                [$guide isConnectedToTerm]]
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 term
            set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            $made setIsConnectedToTerm $term
        }
    }
    # the router writes its report afresh, empty when clean
    file delete -force $photinia_report
    detailed_route {*}$::all_args
    set antenna_passes 0
    while {[check_antennas] && $antenna_passes < 2} {
        repair_antennas
        detailed_route {*}$::all_args
        incr antenna_passes
    }
}
