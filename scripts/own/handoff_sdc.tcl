# One mode's hand-off SDC on the hand-off netlist, timed with the slow SPEF

set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)

puts "handoff_sdc: step reading the kit's Liberty"
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}

puts "handoff_sdc: step reading photinia.v"
read_verilog $views/photinia.v
link_design photinia

puts "handoff_sdc: step reading photinia_$mode.sdc"
read_sdc $views/photinia_$mode.sdc

puts "handoff_sdc: step reading photinia_slow.spef"
read_spef $views/photinia_slow.spef

# The views' SDC leaves the clock latency to the user. A routed netlist
# is timed through its clock trees, as sign-off does.
puts "handoff_sdc: step timing"
set_propagated_clock [all_clocks]
puts "handoff_sdc: clocks [llength [all_clocks]]"
puts "handoff_sdc: setup [worst_slack -max]"
puts "handoff_sdc: hold [worst_slack -min]"
puts "handoff_sdc: done ok"
