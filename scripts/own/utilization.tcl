# Core utilization of the routed design, and the die that would give the target
#
#   OWN_DB=6_final.odb openroad -exit -no_init scripts/own/utilization.tcl

# the die is sized for the target, so it must land within one point of it
set target 56.0
set floor 55.0
set ceiling 57.0

proc give_up {message} {
    puts "FAIL utilization: cannot run: $message"
    exit 1
}

# database, or a DEF on the LEFs in OWN_LEFS
if {![info exists ::env(OWN_DB)] || ![file exists $::env(OWN_DB)]} {
    give_up "no database (OWN_DB=[expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : {}}])"
}
set design $::env(OWN_DB)
if {[file extension $design] eq ".def"} {
    foreach lef $::env(OWN_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$design holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    give_up "$design has no core area"
}

# cells without fill, decap and tap, and macros
set cell_area 0.0
set macro_area 0.0
set left_out 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} $name]} {
        set left_out [expr {$left_out + $area}]
    } elseif {[string match CORE* $type]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$cells == 0} {
    give_up "$design holds no standard cell"
}
if {$unplaced} {
    give_up "$unplaced core instances are not placed"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells %d, %.0f um2; macros %d, %.0f um2; fill, decap and tap %.0f um2 (not counted)" \
    $cells $cell_area $macros $macro_area $left_out]
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]

# Square die for the target: the core at the target plus the pad ring's
# offset on both sides. The rows trim the core's height by a fraction of
# a row, so the narrower of the two margins is the ring's offset.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
    [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
set offset [expr {[tcl::mathfunc::min {*}$margins] / $dbu}]
set core_side [expr {sqrt(($cell_area + $macro_area) / ($target / 100.0))}]
puts [format "die for %.0f%%: core %.1f um + 2 x %.1f um = %.1f um square (now %.1f x %.1f um)" \
    $target $core_side $offset [expr {$core_side + 2 * $offset}] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

if {$utilization > $ceiling || $utilization < $floor} {
    puts [format "FAIL utilization %.1f%%, outside %.0f%% to %.0f%% (target %.0f%%)" $utilization $floor $ceiling $target]
    exit 1
}
puts [format "PASS utilization %.1f%% (target %.0f%%, allowed %.0f%% to %.0f%%)" $utilization $target $floor $ceiling]
exit 0
