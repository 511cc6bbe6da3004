# Cell count and area, then slack in each sign-off mode at one corner
# (PHOTINIA_CORNER, slow by default). Clocks are propagated once a tree is
# built, and parasitics come from the wires if the design is routed, else
# from its global routes, else from placement.

set corner [expr {[info exists ::env(PHOTINIA_CORNER)] ? $::env(PHOTINIA_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PHOTINIA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells: standard cells without pads, buffers, ties, fill and diodes
set counts [dict create logic 0 buffer 0 tie 0 logic_area 0.0 buffer_area 0.0 tie_area 0.0 flops 0]
set tree 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_tie} $name]} {
        set kind tie
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set counts ${kind}_area [expr {[dict get $counts ${kind}_area] + $area}]
    if {[string match sg13g2_sdf* $name]} {
        dict incr counts flops
    }
    if {[string match clkbuf_* [$inst getName]]} {
        set tree 1
    }
}
puts [format "cells: %d logic (%.0f um2, %d scan flops), %d buffers (%.0f um2), %d ties (%.0f um2)" \
    [dict get $counts logic] [dict get $counts logic_area] [dict get $counts flops] \
    [dict get $counts buffer] [dict get $counts buffer_area] [dict get $counts tie] [dict get $counts tie_area]]

# parasitics source
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
if {$wired} {
    set parasitics extracted
} elseif {[grt::have_routes]} {
    set parasitics global_routing
} else {
    set parasitics placement
}
puts "parasitics: $parasitics, clocks [expr {$tree ? {propagated} : {ideal}}]"
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file join $::env(OBJECTS_DIR) report_modes.spef]
if {$wired} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

set modes {
    func  {photinia_func board ports_func crossings}
    bist  {photinia_bist board ports_func crossings}
    shift {photinia_shift board ports_shift crossings}
}
foreach {mode parts} $modes {
    sta::clear_sta
    foreach part $parts {
        read_sdc [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
    }
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    if {$wired} {
        read_spef $spef
    } else {
        estimate_parasitics -$parasitics
    }
    puts "mode $mode at $corner"
    report_worst_slack -max -digits 3
    report_tns -max -digits 2
    report_worst_slack -min -digits 3
    report_tns -min -digits 2
    report_checks -path_delay max -group_path_count 1 -format end

    # failing setup endpoints by unit, named by the first two levels
    set units [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set unit [join [lrange [split $name .] 0 1] .]
        set slack [get_property $path slack]
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 $slack]
        }
        lassign [dict get $units $unit] count worst
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
    }
    dict for {unit figures} $units {
        puts [format "  %-36s %6d endpoints, worst %7.3f ns" $unit {*}$figures]
    }
}
