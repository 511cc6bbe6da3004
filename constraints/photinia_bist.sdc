# Memory BIST mode: functional clocks and case analysis

create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]

create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_clk]

create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.60 [get_clocks host_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# BIST runs at speed outside test mode, with scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
