# Startpoints of the reset_sync reset pins, each mode at one corner
#
#   OWN_DB=6_final.odb OWN_SPEF=6_final.spef OWN_CORNER=slow_1p08V_125C \
#   openroad -exit -no_init -threads 4 scripts/own/reset_startpoints.tcl

source [file join [file dirname [info script]] corners.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting OWN_CORNER slow_1p08V_125C]
set constraints [file normalize [file join [file dirname [info script]] .. .. constraints]]
read_corner $corner
read_design [setting OWN_DB ""]
set spef [setting OWN_SPEF ""]

proc driver_cell {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    return [get_cells -of_objects $driver]
}

proc register_clock {cell} {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    return [join [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]]]
}

proc first_stage {cell} {
    set data [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    return [expr {[string match {*.meta$*} [get_full_name $cell]] && [llength $data]
        && [get_property [driver_cell $data] ref_name] eq "sg13g2_tiehi"}]
}

# The exception also takes in every other load of a first stage, which after
# stitching includes the next register of its scan chain.
proc role {cell} {
    if {[first_stage $cell]} {
        return meta
    }
    set data [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    if {[llength $data] && [first_stage [driver_cell $data]]} {
        return stable
    }
    return other
}

set modes {
    func  {photinia_func board ports_func crossings}
    bist  {photinia_bist board ports_func crossings}
    shift {photinia_shift board ports_shift crossings}
}
foreach {mode parts} $modes {
    sta::clear_sta
    foreach part $parts {
        read_sdc [file join $constraints $part.sdc]
    }
    set_propagated_clock [all_clocks]
    read_parasitics $spef
    puts "\nmode $mode at $corner, [llength $::reset_sync_resets] reset_sync reset pins"

    # startpoints by path, with the fanin as a cross-check
    set rows {}
    foreach pin $::reset_sync_resets {
        set cell [get_cells -of_objects $pin]
        set clock [register_clock $cell]
        set starts {}
        foreach path [find_timing_paths -path_delay max -to $pin -unconstrained \
            -group_path_count 1000 -endpoint_path_count 100] {
            set start [get_property $path startpoint]
            set port [get_property $start is_port]
            if {!$port} {
                set start [get_cells -of_objects $start]
            }
            if {[get_full_name $start] ni [lmap item $starts {get_full_name [lindex $item 0]}]} {
                lappend starts [list $start $port]
            }
        }
        set timed [lmap item $starts {get_full_name [lindex $item 0]}]
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            if {![get_property $start is_port]} {
                set start [get_cells -of_objects $start]
            }
            if {[get_full_name $start] ni $timed} {
                puts "  fanin without a timed path: [get_full_name $start] -> [get_full_name $cell]"
            }
        }
        foreach item $starts {
            lassign $item start port
            if {$port} {
                set start_clock -
                set kind port
            } else {
                set start_clock [register_clock $start]
                set kind [expr {$start_clock eq $clock ? "same clock" : "other clock"}]
            }
            lappend rows [list [get_full_name $cell] [role $cell] $clock $pin \
                [get_full_name $start] $start $start_clock $kind]
        }
    }

    # Removal of same-clock pairs is reported with the hold exception taken
    # away, in this session only.
    unset_path_exceptions -hold -to $::reset_sync_resets
    set line "  %-56s %-6s %-9s %-50s %-9s %-11s %8s"
    puts [format $line register role clock startpoint clock kind removal]
    foreach row [lsort -index 0 $rows] {
        lassign $row name role clock pin start_name start start_clock kind
        set removal -
        if {$kind eq "same clock"} {
            set removal none
            set path [find_timing_paths -path_delay min -from $start -to $pin]
            if {[llength $path]} {
                set removal [format %.3f [get_property $path slack]]
            }
        }
        puts [format $line $name $role $clock $start_name $start_clock $kind $removal]
    }
}
