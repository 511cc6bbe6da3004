# CI checks on the globally placed database: constraints, macros, supplies

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# a DEF on the flow's LEFs for the small cases in tests/cases/own
set design $::env(PHOTINIA_ODB)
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
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Spare clusters of the build's list (PHOTINIA_SPARES, none in the base): each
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
        puts "[llength $clusters] spare clusters of [dict size $cells] cells as listed in $list"
    } else {
        puts "no spare cells, none expected"
    }
    return $flops
}

set spare_names [dict create]
foreach flop [spare_flops $block [expr {[info exists ::env(PHOTINIA_SPARES)] ? $::env(PHOTINIA_SPARES) : ""}]] {
    dict set spare_names [$flop getName] 1
}

# Constraints, read afresh: names that match nothing are printed as
# STA warnings, which the make target turns into a failure.
read_sdc $::env(SDC_FILE)
check_setup -verbose > $::env(PHOTINIA_SETUP_REPORT)
set report [open $::env(PHOTINIA_SETUP_REPORT)]
set findings [split [string trim [read $report]] \n]
close $report

# The spare flip-flops' clocks are tied, so check_setup lists their clock
# pins as unclocked. Those pins come off the list and every other finding
# stays, an unclocked pin of any other register among them.
set kept {}
set apart 0
set index 0
while {$index < [llength $findings]} {
    set line [lindex $findings $index]
    incr index
    if {![regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        if {[string trim $line] ne ""} {
            lappend kept $line
        }
        continue
    }
    set pins {}
    while {$index < [llength $findings] && [regexp {^\s+(\S+)$} [lindex $findings $index] -> pin]} {
        lappend pins $pin
        incr index
    }
    if {[llength $pins] != $count} {
        fail "check_setup names [llength $pins] of its $count unclocked register/latch pins"
    }
    set others {}
    foreach pin $pins {
        if {[regexp {^(.+)/[^/]+$} $pin -> inst] && [dict exists $spare_names $inst]} {
            incr apart
        } else {
            lappend others "  $pin"
        }
    }
    if {[llength $others]} {
        lappend kept "Warning: [llength $others] unclocked register/latch pin(s) besides the spares." {*}$others
    }
}
if {$apart} {
    puts "check_setup: $apart unclocked pins of spare flip-flops listed apart"
}
if {[llength $kept]} {
    puts [join $kept \n]
    fail "check_setup is not clean"
}

# macros: fixed, R0 or MX, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
    if {[$macro getOrient] ni {R0 MX}} {
        fail "$name is placed [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set area [$other getBBox]
        if {$other ne $macro && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
puts "[llength $macros] macros checked"

# supplies: every supply pin on a net of its kind, and each core net one grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$loose} {
    fail "$loose supply pins are not connected to a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply grid of $net: $message"
    }
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: passed"
