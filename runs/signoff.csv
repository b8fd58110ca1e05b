name,figure,value
kaituna_tce,bench_copy_gbps,67.66
kaituna_tce,bench_line_change_ar_cycles,8
kaituna_tce,cell_area_um2,21907.3
kaituna_tce,core_area_um2,79398.2
kaituna_tce,die_area_um2,80632.8
kaituna_tce,excepted_endpoints,638
kaituna_tce,exceptions,13
kaituna_tce,hold_slack_ns,-0.018332
kaituna_tce,max_delays_ns,3.875
kaituna_tce,period_ns,0.9375
kaituna_tce,power_mw,181.004
kaituna_tce,setup_slack_ns,0.011689
kaituna_tce,synth_cells,133625
kaituna_tce,timed_endpoints,116831
kaituna_tce,wire_length_um,1.37542e+06
