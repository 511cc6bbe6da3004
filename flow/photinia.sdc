# Flow constraints: the functional mode with test_mode and scan_en left
# free, so that shift and reset-bypass paths are repaired too. Sign-off
# holds each mode's own case analysis.
foreach part {photinia_func board ports_func crossings} {
    source [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Test mode and scan enable are static in every mode, but are free
# here, so a bound keeps their fanout trees within a core period.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk 0.0 $test_inputs
set_max_delay 8.333 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# Repair keeps every edge below 0.6 ns at the slow corner, well inside the
# library's 2.5 ns. Routed nets carry more capacitance than the estimates
# that repair works from, and the SRAM inputs allow only 0.6 ns, so with
# the library's limit alone the extracted design missed setup by 0.7 ns.
set_max_transition 0.6 [current_design]
