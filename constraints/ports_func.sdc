# Port budgets in functional and BIST modes, against the clock at its pin

# ADC data and sync, valid 1.0 to 4.5 ns after adc_clk
set adc_inputs [get_ports {adc_data[*] adc_sync}]
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -max 4.5 $adc_inputs

# host receive and transmit-ready inputs, valid 10 ns after host_clk, held 2 ns
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_input_delay -clock host_clk -max 10.0 $host_inputs

# host outputs, 12 ns clock-to-out into 10 pF, leaving 8 ns outside
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_output_delay -clock host_clk -min 0.0 $host_outputs
set_output_delay -clock host_clk -max 8.0 $host_outputs

# Reset and BIST start are asynchronous: rst_n is released through
# reset_sync in each domain and bist_start enters through sync_cell.
# The zero input delay only clocks their paths. One core period keeps
# their trees short, and hold has no meaning for them.
set async_inputs [get_ports {rst_n bist_start}]
set_input_delay -clock core_clk 0.0 $async_inputs
set_max_delay 8.333 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Scan ports carry data only in shift. Here they reach just the scan
# data pins and the pads, so they are bounded like asynchronous pins.
# The zero delays name the clock of each chain's end: chains 0 and 1
# are core_clk, chain 2 starts on host_clk and ends on adc_clk.
set_input_delay -clock core_clk 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock host_clk 0.0 [get_ports {scan_in[2]}]
set_output_delay -clock core_clk 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock adc_clk 0.0 [get_ports {scan_out[2]}]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# The lockup latch that joins the host and ADC parts of scan chain 2
# carries data only in shift, where the tester runs the clocks in phase.
# Here its path from host_clk to adc_clk is bounded like a crossing.
set lockup_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dllrq_1" *] -filter "direction == output"]
if {[llength $lockup_outputs]} {
    set_max_delay 8.333 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
