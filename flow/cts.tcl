# Timing after the clock tree

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates sit at the leaves of the main tree, so the registers behind a
# gate are clocked a whole subtree later than the rest (1.4 ns for the lane
# at the slow corner). Each gate takes its clock from the tree buffer whose
# edge is early by about that much, so its registers line up with the
# ungated ones.
proc clock_driver {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [lindex $drivers 0]
}

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set behind [dict create]
foreach pin [all_registers -clock_pins] {
    set driver [clock_driver $pin]
    while {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_slgcp_1"} {
        set cell [get_cells -of_objects $driver]
        if {![string match "sg13g2_buf*" [get_property $cell ref_name]]} {
            set driver ""
            break
        }
        set driver [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$driver ne ""} {
        dict lappend behind [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
    }
}

set moved 0
foreach gate $gates {
    set name [get_full_name $gate]
    if {![dict exists $behind $name]} { continue }
    set arrivals [dict get $behind $name]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set at_gate [get_property $clock_pin arrival_max_rise]
    set target [expr {2 * $at_gate - $mean}]

    # walk up the tree to the buffer output nearest the target
    set best ""
    set best_error 1e9
    set driver [clock_driver $clock_pin]
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set arrival [get_property $driver arrival_max_rise]
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best $driver
            set best_error $error
        }
        if {![string match "sg13g2_buf*" [get_property $cell ref_name]]} { break }
        set driver [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
    }
    puts [format "%s: %d registers at %.2f ns mean, gate at %.2f, tap at %.2f (%s)" $name [llength $arrivals] \
        $mean $at_gate [get_property $best arrival_max_rise] [get_full_name $best]]
    set tap [get_nets -of_objects $best]
    set net [get_nets -of_objects $clock_pin]
    if {[get_full_name $net] ne [get_full_name $tap]} {
        disconnect_pin $net $clock_pin
        connect_pin $tap $clock_pin
        incr moved
    }
}
puts "clock gates moved up the tree: $moved"
estimate_parasitics -placement
repair_clock_nets

# Sinks that the tree builder hangs on a trunk net see its slow edge, up
# to 190 ps at the typical corner against a limit of 150 ps. Each of them
# gets a small buffer of its own, placed at the sink.
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set slow [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"]] {
    if {[get_property $pin slew_max] >= $::env(PHOTINIA_CLOCK_SLEW)} {
        dict lappend slow [get_full_name [get_cells -of_objects $pin]] $pin
    }
}

# An SRAM's functional and BIST clock pins share a net and a buffer.
set count 0
dict for {name pins} $slow {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
    set net [get_nets -of_objects [lindex $pins 0]]
    set sinks {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $pins 0]] -filter "is_clock==1"] {
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $net]} {
            lappend sinks $pin
        }
    }
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $sinks \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
}
puts "clock sinks given their own buffer: $count"

# The SRAM inputs allow 0.6 ns of edge at the slow corner. A wire from a
# driver on the far side of a macro must go round it, and such routed wires
# came out up to three times as slow as estimated here. Each SRAM input
# whose edge reaches PHOTINIA_SRAM_SLEW gets a buffer of its own, placed in
# front of the macro's pin edge, outside its keep-out.
set count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
    set inst [sta::sta_to_db_inst $macro]
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] || [get_property $pin slew_max] < $::env(PHOTINIA_SRAM_SLEW)} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set y [expr {$pins_down ? [$box yMin] - 14 * $dbu : [$box yMax] + 14 * $dbu}]
        incr count
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_input_buffer_$count -net_name sram_input_net_$count
    }
}
puts "SRAM inputs given their own buffer: $count"

# Port budgets follow the built tree, so the flow's constraints are read
# again with the tree in place before any repair.
set ::clock_tree_built 1
read_sdc $::env(PHOTINIA_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# setup and hold at the slow and fast corners
repair_timing_helper
detailed_placement
global_connect
