source flow/backend.tcl
read_corners {ss ff}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
set_dont_use $dont_use
set report_dir $build_dir/reports
file mkdir $report_dir

# layer adjustments
# M2 and M3 carry the pin access of the dense cell rows, so they keep the most spare tracks
# the upper layers keep only a few: at 0.15 the last overflow sat on M6 at 35% use and took
# 33 rerouting rounds that added 8% of wire in detours (run 10, runs/13_global_route.rst)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.05
set_macro_extension 2

# global route
# a route that leaves overflow stops the flow here, after the congestion report is written
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose

# reports
# no repair here: on this route repair took over 45 minutes, left the worst setup at -464 ps from -277 ps
# and had not finished its hold pass (runs/13_global_route.rst), so timing is repaired once on extracted
# parasitics in the final stage
estimate_parasitics -global_routing
report_corners "global route"
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/6_groute.odb
