# Standard-cell area of a routed design by class, with macros, core and die
#
#   AREA_DB=6_final.odb [AREA_LIBERTY=typ.lib] openroad -exit -no_init scripts/area_by_class.tcl
#
# With a Liberty file, the leakage of the spares and the decap is printed
# too. Sign-off's power figure already holds it, since it reads the database.

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells that drive a macro input pin
set macro_drivers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set macro_drivers [[$driver getInst] getName] 1
            }
        }
    }
}

set classes {logic registers clock_tree hold_and_repair_buffers sram_input_buffers ties antenna_diodes spares decap taps fill}
foreach class $classes {
    set area($class) 0.0
    set count($class) 0
    set masters_of_class($class) [dict create]
}
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        incr macros
        continue
    }
    if {![$master isCore]} {
        continue
    }
    if {[string match sg13g2_fill* $cell]} {
        set class fill
    } elseif {[string match sg13g2_decap* $cell]} {
        set class decap
    } elseif {[string match spare_* $name]} {
        set class spares
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *tap* $cell]} {
        set class taps
    } elseif {[string match sg13g2_antennanp* $cell]} {
        set class antenna_diodes
    } elseif {[string match sg13g2_tie* $cell]} {
        set class ties
    } elseif {[regexp {^(clkbuf|clkload|cts)} $name] || [string match sg13g2_slgcp* $cell]} {
        set class clock_tree
    } elseif {[regexp {^sg13g2_(s?df|dl)} $cell]} {
        set class registers
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell] && [dict exists $macro_drivers $name]} {
        set class sram_input_buffers
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set class hold_and_repair_buffers
    } else {
        set class logic
    }
    set area($class) [expr {$area($class) + $size}]
    incr count($class)
    dict incr masters_of_class($class) $cell
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cells 0.0
foreach class $classes {
    puts [format "%-26s %7d %12.0f um2" $class $count($class) $area($class)]
    if {$class ni {fill taps decap}} {
        set cells [expr {$cells + $area($class)}]
    }
}
puts [format "%-26s %7d %12.0f um2" macros $macros $macro_area]
puts [format "%-26s %7s %12.0f um2" "standard cells" "" $cells]
puts [format "%-26s %7s %12.0f um2 (%.1f x %.1f um)" core "" $core_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts [format "%-26s %7s %12.0f um2 (%.1f um square)" die "" [expr {[$die dx] * [$die dy] / $dbu / $dbu}] [expr {[$die dx] / $dbu}]]
puts [format "%-26s %7s %11.1f%%" utilization "" [expr {100.0 * ($cells + $macro_area) / $core_area}]]

# leakage of spares and decap from the Liberty's cell_leakage_power
if {[info exists ::env(AREA_LIBERTY)]} {
    set liberty [open $::env(AREA_LIBERTY)]
    set text [read $liberty]
    close $liberty
    if {![regexp {leakage_power_unit\s*:\s*"1pW"} $text]} {
        error "$::env(AREA_LIBERTY): leakage unit is not 1pW"
    }
    foreach class {spares decap} {
        set leakage 0.0
        dict for {cell number} $masters_of_class($class) {
            set pattern [string map [list CELL $cell] {cell \(CELL\) \{[^\}]*?cell_leakage_power : ([0-9.]+);}]
            if {![regexp $pattern $text -> value]} {
                error "no cell_leakage_power for $cell in $::env(AREA_LIBERTY)"
            }
            set leakage [expr {$leakage + $number * $value}]
        }
        puts [format "%-26s %7d %12.2f uW leakage" $class $count($class) [expr {$leakage / 1e6}]]
    }
}
