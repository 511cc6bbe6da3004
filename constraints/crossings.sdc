# Clock-domain crossings, found by the register names of the wrappers:
# meta is the first stage of sync_cell and reset_sync, and mem is the
# storage of async_fifo. The three clocks are asynchronous, and every
# crossing gets a bound of the mode's shortest period, so that Gray
# pointer bits and FIFO words arrive within one cycle of the faster clock.
set crossing_bound [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]

# first stages of synchronizers, split by what drives their data input
set bit_sync_data {}
set reset_sync_stages {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" {*.meta$*}] {
    set data [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction==output"]
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tiehi"} {
        lappend reset_sync_stages $cell
        # the second stage only, not the next register of a scan chain
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==Q"]] -filter "lib_pin_name==D"] {
            lappend reset_sync_stages [get_cells -of_objects $load]
        }
    } else {
        lappend bit_sync_data $data
    }
}
set reset_sync_resets [get_pins -of_objects $reset_sync_stages -filter "lib_pin_name==RESET_B"]

# Single bits and Gray pointer bits enter their sync_cell from another
# domain or a pin, so they get a bound in place of the clock relation.
set_max_delay $crossing_bound -ignore_clock_latency -to $bit_sync_data
set_false_path -hold -to $bit_sync_data

# A reset_sync asserts at once and releases through its two stages, so
# a release from another clock's register is bounded, not timed to a
# clock. A release from a register of the stage's own clock keeps its
# recovery and removal checks, and rst_n has its bound with the ports.
foreach pin $reset_sync_resets {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==CLK"]
    set own_clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    set other_clocks {}
    foreach clock [all_clocks] {
        if {[get_full_name $clock] ni $own_clocks} {
            lappend other_clocks $clock
        }
    }
    set_max_delay $crossing_bound -ignore_clock_latency -from $other_clocks -to $pin
    set_false_path -hold -from $other_clocks -to $pin
}

# FIFO storage is written in one domain and read in the other only after
# the Gray pointer has passed its synchronizer, so the read of each word
# is bounded against the clock of the FIFO's read pointer.
set storage_by_fifo [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" {*.mem[*}] {
    set name [get_full_name $cell]
    dict lappend storage_by_fifo [string range $name 0 [expr {[string last .mem\[ $name] - 1}]] $cell
}
set read_pointers [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" {*.rd_gray[*}]
dict for {fifo storage} $storage_by_fifo {
    set pointer [lindex $read_pointers [lsearch -exact [lmap cell $read_pointers {string first $fifo.rd_gray [get_full_name $cell]}] 0]]
    set read_clock [get_property [get_pins -of_objects $pointer -filter "is_clock==1"] clocks]

    # storage read across the FIFO
    set_max_delay $crossing_bound -ignore_clock_latency -from $storage -to $read_clock
    set_false_path -hold -from $storage -to $read_clock
}
