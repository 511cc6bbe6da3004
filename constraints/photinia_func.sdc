# Functional mode: clocks and case analysis

# core clock, 120 MHz from its pad
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]

# ADC clock, forwarded by the converter with its data
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_clk]

# host clock, system-synchronous with the host
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.60 [get_clocks host_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# The board holds test mode and scan enable low outside test, so scan
# shift and reset-bypass paths are not timed in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
