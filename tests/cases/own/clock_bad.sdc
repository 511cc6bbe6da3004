# clocks of the small bad layout
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# ADC window at the pin
set_input_delay -clock adc_clk -min 1.0 [get_ports {adc_data[0]}]
set_input_delay -clock adc_clk -max 4.5 [get_ports {adc_data[0]}]
