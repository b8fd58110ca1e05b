name,figure,value
kaituna_tce,bench_copy_gbps,67.66
kaituna_tce,bench_line_change_ar_cycles,8
kaituna_tce,cell_area_um2,21568
kaituna_tce,core_area_um2,79398.2
kaituna_tce,die_area_um2,80632.8
kaituna_tce,excepted_endpoints,636
kaituna_tce,exceptions,11
kaituna_tce,hold_slack_ns,-0.014975
kaituna_tce,max_delays_ns,0.9375
kaituna_tce,period_ns,0.9375
kaituna_tce,power_mw,181.293
kaituna_tce,setup_slack_ns,0.000599
kaituna_tce,synth_cells,130240
kaituna_tce,timed_endpoints,115950
kaituna_tce,wire_length_um,1.35613e+06
