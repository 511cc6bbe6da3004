# Timing after the clock tree

# Sinks that the tree builder hangs on a trunk net see its slow edge, up
# to 190 ps at the typical corner against a limit of 150 ps. Each of them
# gets a small buffer of its own, placed at the sink.
source $::env(PLATFORM_DIR)/setRC.tcl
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

# The SRAM inputs allow 0.6 ns of edge at the slow corner, and the routed
# wires to them came out up to twice as slow as estimated here. Each SRAM
# input whose edge reaches PHOTINIA_SRAM_SLEW gets a buffer of its own,
# placed in front of the macro's pin edge, outside its keep-out.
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
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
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
