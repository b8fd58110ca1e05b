source flow/backend.tcl
set_thread_count [dict get $stage_threads route]
read_db $build_dir/6_groute.odb
set_routing_layers -signal $min_layer-$max_layer -clock $groute_clock_layers
set report_dir $build_dir/reports
# DROUTE_END_ITER stops the router early, to reach a dirty routed layout for the later stages in less
# time; the router still runs the iteration numbered DROUTE_END_ITER (1 ran iterations 0 and 1, run 16)
set droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 40}]
file mkdir $report_dir

# detailed route
# the router writes its markers after every iteration, so that a run stopped after hours still shows
# where the markers lie
detailed_route -output_drc $report_dir/7_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $droute_end_iter -save_guide_updates -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# antennas
# the ASAP7 technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas -report_file $report_dir/7_antenna.rpt

# a few markers go on to the final stage, whose sign-off routing check then fails and lists them;
# hundreds mean the run did not converge
write_db $build_dir/7_route.odb
if {$violations > 200} {
  error "route: $violations violations remain, see $report_dir/7_route_drc.rpt"
}
