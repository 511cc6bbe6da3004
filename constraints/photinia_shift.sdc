# Scan shift mode: the tester drives all three clock pins at 25 MHz

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester holds test mode and scan enable high for the whole shift,
# so every register takes its scan input and every reset comes from rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
