name,figure,value
kaituna_tce,bench_copy_gbps,67.66
kaituna_tce,bench_line_change_ar_cycles,8
kaituna_tce,cell_area_um2,22014.5
kaituna_tce,core_area_um2,79398.2
kaituna_tce,die_area_um2,80632.8
kaituna_tce,excepted_endpoints,638
kaituna_tce,exceptions,13
kaituna_tce,hold_slack_ns,-0.023311
kaituna_tce,max_delays_ns,3.875
kaituna_tce,period_ns,0.9375
kaituna_tce,power_mw,182.273
kaituna_tce,setup_slack_ns,0.001911
kaituna_tce,synth_cells,133351
kaituna_tce,timed_endpoints,116927
kaituna_tce,wire_length_um,1.39359e+06
