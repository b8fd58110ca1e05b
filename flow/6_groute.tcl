source flow/backend.tcl
set_thread_count [dict get $stage_threads groute]
read_corners {ss ff}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
# clock nets on the global route's layers (flow/config.tcl)
set_routing_layers -signal $min_layer-$max_layer -clock $groute_clock_layers
set_dont_use $dont_use
set report_dir $build_dir/reports
file mkdir $report_dir

# layer adjustments (flow/config.tcl)
groute_layer_adjustments

# global route
# a route that leaves overflow stops the flow here, after the congestion report is written
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# repair on global-route parasitics
# each repair is followed by legalization inside an incremental global route, so that the moved and
# new cells' nets are routed again before the next estimate; run 13 repaired without that and timed
# its new nets on placement estimates, and its setup got worse (runs/13_global_route.rst)
proc legalize_and_reroute {label} {
  global report_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_$label.rpt
  estimate_parasitics -global_routing
  report_corners "global route after $label"
}

# scan_en and test_mode reach the split clock gates' enables, which the tree stage added after the
# placement repair, so their case analysis is lifted while repair_design sees their slews
# the repair aims below the limits by a margin, because routed wires load the long nets more than
# the global route's estimate: run 30 left no slew miss here and 522 pins over 320 ps at SS after
# routing, the worst a scan enable net of 124 loads at 463.5 ps
set_max_fanout $groute_max_fanout [current_design]
proc repair_design_all {} {
  global groute_slew_margin groute_cap_margin
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
}
repair_design_all
legalize_and_reroute design
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the resizer of OpenROAD 26Q2 aborts (std::stack assertion in dbDatabase::commitEco) when a setup
# repair reaches its move limit at the end of a pass that improved its endpoint and was that
# endpoint's last: it has closed the endpoint's journal and closes it again (run 35). The stage
# target then runs the stage once more with GROUTE_PASS_LIMIT=off, where no endpoint reaches a last
# pass, so every journal is open at the move limit, and the move limit alone bounds each round
if {[info exists ::env(GROUTE_PASS_LIMIT)] && $::env(GROUTE_PASS_LIMIT) eq "off"} {
  puts "groute: setup repair without a pass limit"
  set first_passes 100000
  set second_passes 100000
} else {
  set first_passes 3
  set second_passes 10
}
repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns $groute_repair_share \
  -max_passes $first_passes -max_iterations $groute_repair_moves -skip_gate_cloning
legalize_and_reroute setup

# the first round leaves a few hundred endpoints (193 at -26.6 ps in run 29), which a second round
# takes whole with more passes
repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns 100 -max_passes $second_passes \
  -max_iterations $groute_repair_moves -skip_gate_cloning
legalize_and_reroute setup_again

# hold at SS and FF, both corners loaded
if {[catch {repair_timing -hold -hold_margin $groute_hold_margin_ps -max_buffer_percent 4} message]} {
  puts "groute: hold repair stopped: $message"
}
legalize_and_reroute hold

# hold buffers and legalization left five slew misses in run 29, so slew is repaired once more,
# scan enables included
repair_design_all
legalize_and_reroute slew

# reports
estimate_parasitics -global_routing
report_corners "global route"
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
# slew and capacitance are counted with scan_en and test_mode free, since a net that case analysis
# holds constant has no slew and the scan enables were not counted in run 30
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}

# readiness for detailed routing
# the route starts from no overflow, setup within 10 ps at SS, hold met at both corners and no slew
# or capacitance miss; the stage writes its database either way and says which of these fail
set setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
set hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set unready {}
if {$setup_ss < -10.0} {
  lappend unready [format "setup %.1f ps at SS" $setup_ss]
}
if {$hold_ss < 0.0 || $hold_ff < 0.0} {
  lappend unready [format "hold %.1f ps at SS, %.1f ps at FF" $hold_ss $hold_ff]
}
if {$slews + $caps > 0} {
  lappend unready "$slews slew and $caps capacitance misses"
}
if {[llength $unready]} {
  puts "groute: not ready for detailed routing: [join $unready {, }]"
} else {
  puts "groute: ready for detailed routing"
}

write_db $build_dir/6_groute.odb
