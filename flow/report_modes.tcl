# Placed design: cell count and area, then slack in each sign-off mode at
# the slow corner, with placement parasitics and ideal clocks

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PHOTINIA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells: standard cells without pads, buffers and ties
set counts [dict create logic 0 buffer 0 tie 0 logic_area 0.0 buffer_area 0.0 tie_area 0.0 flops 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set name [$master getName]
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
}
puts [format "cells: %d logic (%.0f um2, %d scan flops), %d buffers (%.0f um2), %d ties (%.0f um2)" \
    [dict get $counts logic] [dict get $counts logic_area] [dict get $counts flops] \
    [dict get $counts buffer] [dict get $counts buffer_area] [dict get $counts tie] [dict get $counts tie_area]]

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
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "mode $mode"
    report_worst_slack -max -digits 3
    report_tns -max -digits 2
    report_worst_slack -min -digits 3
    report_tns -min -digits 2
    report_checks -path_delay max -group_path_count 1 -format end
}
