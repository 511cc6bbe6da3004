# Port budgets in scan shift, against the test clock at its pin

# inputs valid 10 ns after the clock, held 2 ns
set core_inputs [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock core_clk -min 2.0 $core_inputs
set_input_delay -clock core_clk -max 10.0 $core_inputs

set adc_inputs [get_ports {adc_data[*] adc_sync}]
set_input_delay -clock adc_clk -min 2.0 $adc_inputs
set_input_delay -clock adc_clk -max 10.0 $adc_inputs

set host_inputs [get_ports {scan_in[2] host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_input_delay -clock host_clk -max 10.0 $host_inputs

# outputs, 12 ns clock-to-out into 10 pF, leaving 28 ns outside
set core_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock core_clk -min 0.0 $core_outputs
set_output_delay -clock core_clk -max 28.0 $core_outputs

set adc_outputs [get_ports {scan_out[2]}]
set_output_delay -clock adc_clk -min 0.0 $adc_outputs
set_output_delay -clock adc_clk -max 28.0 $adc_outputs

set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_output_delay -clock host_clk -min 0.0 $host_outputs
set_output_delay -clock host_clk -max 28.0 $host_outputs

# In shift rst_n reaches every register's reset through the bypass in
# reset_sync, and bist_start only its synchronizer. Both are static
# during a shift, so they get a bound of one test clock period and no
# hold check. The zero input delay only clocks their paths.
set async_inputs [get_ports {rst_n bist_start}]
set_input_delay -clock core_clk 0.0 $async_inputs
set_max_delay 40.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
