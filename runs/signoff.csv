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
