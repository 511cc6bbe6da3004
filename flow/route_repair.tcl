# photinia-compact after the routed ECO: the router's leftover violations
#
# Sourced at the end of the derivative's POST_DETAIL_ROUTE_TCL, after
# eco.tcl. The router's last report (5_route_drc.rpt) names the nets of each
# violation it could not clear. In run H the router ended with two Metal5
# shorts of one signal net against the SRAM grid's VSS at a macro's edge,
# unchanged over 60 iterations with every other wire in place. Here those
# nets, and every signal net with a wire within a few microns of the
# violation, lose their wires and get a new global route, and the router
# routes them again among the others. At most PHOTINIA_ROUTE_REPAIR_ROUNDS
# rounds; whatever is left stays in the report for sign-off to judge.
# With no violation left this does nothing.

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
    global_route -start_incremental
    foreach net $rerouted {
        odb::dbWire_destroy [$net getWire]
        # a net whose pins are touched gets a new global route
        set iterm [lindex [$net getITerms] 0]
        if {![$net isDoNotTouch] && $iterm ne "" && ![[$iterm getInst] isDoNotTouch]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental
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
