# CI checks on the globally placed database: constraints, macros, supplies

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(PHOTINIA_ODB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Constraints, read afresh: names that match nothing are printed as
# STA warnings, which the make target turns into a failure.
read_sdc $::env(SDC_FILE)
check_setup -verbose > $::env(PHOTINIA_SETUP_REPORT)
set report [open $::env(PHOTINIA_SETUP_REPORT)]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
    puts $findings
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
