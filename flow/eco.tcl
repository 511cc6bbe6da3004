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

# edges and loads first, then setup, buffering allowed since every wire
# is routed again
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(PHOTINIA_ECO_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_gate_cloning -skip_size_down -verbose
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
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef
read_spef $spef
puts "after the ECO:"
report_worst_slack -max -digits 3
report_tns -digits 3
