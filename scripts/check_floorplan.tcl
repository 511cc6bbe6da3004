# Floorplan and scan targets on a placed database, with the flow's settings
#
# Run through the flow so that its settings are in the environment:
#   make check-floorplan [CHECK_DB=path.odb|path.def]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# database, or a DEF on the flow's LEFs
set design $::env(CHECK_DB)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking $design"

# utilization: cells and macros over the core, fill and decap aside
set target 56.0
set ceiling 70.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match {*fill*} [$master getName]] && ![string match {*decap*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%%)" \
    $utilization $cell_area $macro_area $core_area $target]
if {$utilization > $ceiling} {
    fail "$message, above $ceiling%"
} else {
    pass $message
}

# macros: R0 or MX only, inside the core, with their keep-out free of rows and cells
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
if {$halo_x <= 0 || $halo_y <= 0} {
    fail "the macros have no keep-out (MACRO_PLACE_HALO $::env(MACRO_PLACE_HALO))"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set counts [dict create]
foreach macro $macros {
    dict incr counts [[$macro getMaster] getName]
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MX}} {
        fail "$name is placed [$macro getOrient], not R0 or MX"
    }
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
            continue
        }
        set area [$inst getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            fail "[$inst getName] lies in the keep-out of $name"
            break
        }
    }
}
set wanted [dict create RM_IHPSG13_1P_512x64_c2_bm_bist {8 8} RM_IHPSG13_2P_256x32_c2_bm_bist {1 3}]
if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
    set wanted $::env(CHECK_MACROS)
}
dict for {master range} $wanted {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found < [lindex $range 0] || $found > [lindex $range 1]} {
        fail "$found of $master, expected [join $range { to }]"
    }
}
pass "[llength $macros] macros checked, keep-out [expr {$halo_x / $dbu}] x [expr {$halo_y / $dbu}] um"

# pads on their sides
set signal_sides {
    west  {adc_clk adc_data* adc_sync}
    north {host_rx_data* host_rx_valid host_rx_ready}
    east  {host_tx_data* host_tx_valid host_tx_ready}
    south {core_clk host_clk rst_n test_mode scan_en bist_start scan_in* scan_out*}
}
set supply_sides {
    west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    east  {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}
proc side_of {inst} {
    global die
    set box [$inst getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}
set supplies [dict create]
set pads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    incr pads
    set side [side_of $inst]
    set pad [$inst findITerm pad]
    if {$pad eq "NULL"} {
        dict incr supplies "$side $master"
        continue
    }
    set net [$pad getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        fail "[$inst getName] reaches no port"
        continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set expected ""
    foreach {name patterns} $signal_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set expected $name
            }
        }
    }
    if {$expected ne $side} {
        fail "port $port is on the $side side, expected [expr {$expected eq {} ? {none} : $expected}]"
    }
}
foreach {side wanted} $supply_sides {
    foreach {master count} $wanted {
        set found [expr {[dict exists $supplies "$side $master"] ? [dict get $supplies "$side $master"] : 0}]
        if {$found != $count} {
            fail "$found $master on the $side side, expected $count"
        }
    }
}
pass "$pads pads checked against the pad table"

# signals on Metal1 to Metal5: the flow's settings, then any routed wire
set top_layer Metal5
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set limit [lsearch $order $top_layer]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[lsearch $order $::env($variable)] > $limit} {
        fail "$variable is $::env($variable), above $top_layer"
    }
}
set routes [open $::env(FASTROUTE_TCL)]
foreach line [split [read $routes] \n] {
    if {[regexp {set_routing_layers.*-(signal|clock)\s+(\S+)-(\S+)} $line -> kind low high] && [lsearch $order $high] > $limit} {
        fail "FASTROUTE_TCL routes $kind nets up to $high"
    }
}
close $routes
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[lsearch $order [[$shape getTechLayer] getName]] > $limit} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal wires above $top_layer"
} else {
    pass "signal layers up to $top_layer"
}

# Spare clusters of the build's list (CHECK_SPARES, none in the base): each
# cell named after its cluster, of its master, with every input on the net
# of its own tie, named after it, and every output open. Returns the
# flip-flops of the whole clusters.
proc spare_flops {block list} {
    set spare_cells {
        nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
        inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
        xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 dff sg13g2_dfrbp_1
    }
    set cells [dict create]
    dict for {cell master} $spare_cells {
        dict set cells $cell $master
        dict set cells ${cell}_tie sg13g2_tielo
    }
    set clusters {}
    if {$list ne ""} {
        if {[catch {open $list} file]} {
            fail "spare list: $file"
            return {}
        }
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            if {![regexp {^(spare_\d+)\s+[0-9.]+\s+[0-9.]+$} $line -> cluster] || $cluster in $clusters} {
                fail "spare list $list: cannot read '$line'"
                continue
            }
            lappend clusters $cluster
        }
        close $file
        if {![llength $clusters]} {
            fail "spare list $list names no cluster"
        }
    }

    set faults {}
    set found [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(spare_\d+)_(\w+)$} $name -> cluster cell] || $cluster ni $clusters || ![dict exists $cells $cell]} {
            lappend faults "$name is in no listed cluster"
        } elseif {$master ne [dict get $cells $cell]} {
            lappend faults "$name is a $master, not a [dict get $cells $cell]"
        } else {
            dict set found $name $inst
        }
    }

    set flops {}
    foreach cluster $clusters {
        set whole 1
        foreach cell [dict keys $cells] {
            if {![dict exists $found ${cluster}_$cell]} {
                if {[$block findInst ${cluster}_$cell] eq "NULL"} {
                    lappend faults "${cluster}_$cell is missing"
                }
                set whole 0
            }
        }
        dict for {cell master} $spare_cells {
            if {![dict exists $found ${cluster}_$cell]} {
                continue
            }
            foreach iterm [[dict get $found ${cluster}_$cell] getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "${cluster}_$cell/[[$iterm getMTerm] getName] drives [$net getName]"
                    set whole 0
                }
            }
            if {![dict exists $found ${cluster}_${cell}_tie]} {
                continue
            }
            set low [[dict get $found ${cluster}_${cell}_tie] findITerm L_LO]
            set low [expr {$low eq "NULL" ? "NULL" : [$low getNet]}]
            if {$low eq "NULL"} {
                lappend faults "${cluster}_${cell}_tie drives no net"
                set whole 0
                continue
            }
            foreach iterm [[dict get $found ${cluster}_$cell] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
                    lappend faults "${cluster}_$cell/[[$iterm getMTerm] getName] is not on [$low getName]"
                    set whole 0
                }
            }
        }
        if {$whole} {
            lappend flops [dict get $found ${cluster}_dff]
        }
    }

    if {[llength $faults]} {
        fail "[llength $faults] spare cell faults against [expr {$list eq {} ? {no spare list} : $list}]:\
            [join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? {; ...} : {}}]"
    } elseif {[llength $clusters]} {
        pass "[llength $clusters] spare clusters of [dict size $cells] cells as listed in $list"
    } else {
        pass "no spare cells, none expected"
    }
    return $flops
}

# scan: every register a scan flop but the spares, three chains from scan_in to scan_out
set spares [spare_flops $block [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]]
set spare_names [dict create]
foreach flop $spares {
    dict set spare_names [$flop getName] 1
}
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master] && ![dict exists $spare_names [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {$scan == 0} {
    fail "no scan flops"
} elseif {[llength $plain]} {
    fail "[llength $plain] registers are not scan flops, such as [lindex $plain 0]"
} else {
    pass "$scan scan flops[expr {[llength $spares] ? ", [llength $spares] spare flip-flops apart" : ""}]"
}
# Follow a net through buffers to the next scan data pin or to the pad.
proc next_in_chain {net pad} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set cell [[$inst getMaster] getName]
                if {$inst eq $pad && $pin eq "c2p"} {
                    return end
                }
                if {$pin eq "SCD" || ($pin eq "D" && $cell eq "sg13g2_dllrq_1")} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set chained 0
foreach chain {0 1 2} {
    set start [$block findInst pad_south_scan_in_$chain]
    set pad [$block findInst pad_south_scan_out_$chain]
    if {$start eq "NULL" || $pad eq "NULL"} {
        fail "scan chain $chain has no pads"
        continue
    }
    set net [[$start findITerm p2c] getNet]
    set length 0
    set last ""
    set step [expr {$net eq "NULL" ? "" : [next_in_chain $net $pad]}]
    while {$step ne "" && $step ne "end" && $length <= $scan} {
        set last $step
        incr length
        set net [[$last findITerm Q] getNet]
        set step [expr {$net eq "NULL" ? "" : [next_in_chain $net $pad]}]
    }
    if {$step ne "end" || $length == 0} {
        fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } elseif {[string match {*.meta$*} [$last getName]]} {
        fail "scan chain $chain ends on a synchronizer's first stage, [$last getName]"
    } else {
        pass "scan chain $chain: $length cells"
        incr chained $length
    }
}
if {$chained && $chained != $scan + 1} {
    fail "the chains hold $chained cells for $scan scan flops and one lockup latch"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
