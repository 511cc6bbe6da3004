# ECO on the routed design
#
# Repair works from estimated wires until routing, and the routed wires of
# some long nets to the SRAMs came out up to 2.7 times the global route's
# estimate, while over all nets the two agree within 10%. Here edges, loads
# and setup are repaired once more on extracted parasitics, the cells are
# legalized, and the design is routed again on the updated guides.
# The router cannot take up its own patches at off-grid macro pins
# incrementally, so all signal wires are removed and routed afresh.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_eco.spef

# Sign-off times the slow corner at the extraction rules' capacitance
# times 1.12, their maximum RC, so the ECO does too. The parasitics go
# through a SPEF file, since read_spef gives them to every timing corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef
read_spef $spef
puts "before the ECO:"
report_worst_slack -max -digits 3
report_tns -digits 3

# edges and loads first, then setup and hold, buffering allowed since
# every wire is routed again
global_route -start_incremental

# An SRAM output allows 64 fF (the macros' Liberty). Where the routed net
# reaches 80% of that, a buffer placed in front of the macro's pin edge
# takes over the net.
proc total_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> value]} {
        error "no capacitance for [get_full_name $net]"
    }
    return $value
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
    set inst [sta::sta_to_db_inst $macro]
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0 || [total_capacitance $net] < 0.8 * 0.064} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set y [expr {$pins_down ? [$box yMin] - 14 * $dbu : [$box yMax] + 14 * $dbu}]
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_output_buffer_$count -net_name sram_output_net_$count
    }
}
puts "SRAM outputs given a buffer: $count"
repair_design -verbose
repair_timing -setup -setup_margin $::env(PHOTINIA_ECO_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_gate_cloning -skip_size_down -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement
global_connect

global_route -end_incremental

foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route {*}$::all_args
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_passes
}

# No extraction after this point: extract_parasitics drops the router's
# patches from the database, which the stage writes after this script.
