name,figure,value
photinia,bench_gate_cycles,4218
photinia,bench_peak_end_ns,1.79051e+06
photinia,bench_peak_start_ns,1.40361e+06
photinia,cell_area_um2,891808
photinia,core_area_um2,3.89086e+06
photinia,die_area_um2,7.26842e+06
photinia,excepted_endpoints,9824
photinia,exceptions,22
photinia,hold_slack_ns,0.071791
photinia,max_delays_ns,48.333
photinia,period_ns,8.333
photinia,power_mw,58.2674
photinia,setup_slack_ns,0.448963
photinia,synth_cells,44956
photinia,timed_endpoints,51209
photinia,wire_length_um,4.3499e+06
photinia-compact,bench_gate_cycles,4218
photinia-compact,bench_peak_end_ns,1.79051e+06
photinia-compact,bench_peak_start_ns,1.40361e+06
photinia-compact,cell_area_um2,828326
photinia-compact,core_area_um2,3.37993e+06
photinia-compact,die_area_um2,6.5536e+06
photinia-compact,excepted_endpoints,9764
photinia-compact,exceptions,24
photinia-compact,hold_slack_ns,0.058265
photinia-compact,max_delays_ns,48.333
photinia-compact,multicycles,3
photinia-compact,period_ns,8.333
photinia-compact,power_mw,48.6033
photinia-compact,setup_slack_ns,0.364244
photinia-compact,synth_cells,44086
photinia-compact,timed_endpoints,44787
photinia-compact,wire_length_um,3.04035e+06
