name,figure,value
kaituna_tce,bench_copy_gbps,67.33
kaituna_tce,bench_line_change_ar_cycles,8
kaituna_tce,bench_shared_copy_gbps,65.22
kaituna_tce,cell_area_um2,21945.7
kaituna_tce,core_area_um2,79398.2
kaituna_tce,die_area_um2,80632.8
kaituna_tce,excepted_endpoints,638
kaituna_tce,exceptions,13
kaituna_tce,hold_slack_ns,-0.007554
kaituna_tce,max_delays_ns,3.875
kaituna_tce,period_ns,0.9375
kaituna_tce,power_mw,183.129
kaituna_tce,setup_slack_ns,0.003838
kaituna_tce,synth_cells,134043
kaituna_tce,timed_endpoints,116981
kaituna_tce,wire_length_um,1.38684e+06
