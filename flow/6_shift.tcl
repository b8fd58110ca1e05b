source flow/backend.tcl
set_thread_count [dict get $stage_threads groute]
read_corners {ss ff}
read_db $build_dir/6_groute.odb
set_dont_use $dont_use
set report_dir $build_dir/reports

# shift constraints
# both trees hang on scan_clk here, so hclk registers launch into mclk registers and synchronizers
# and ports on one clock; the functional session cannot see these paths, so their hold is checked
# and repaired in a session of its own
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc constraints/shift.sdc
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "shift: constraints/shift.sdc does not read cleanly"
}
set_parasitic_estimates
# clock nets on the global route's layers (flow/config.tcl)
set_routing_layers -signal $min_layer-$max_layer -clock $groute_clock_layers

# a global route of this session, with the functional stage's layer adjustments, so that the repair
# is timed on its parasitics and its cells are routed again before detailed routing
groute_layer_adjustments
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion_shift.rpt
estimate_parasitics -global_routing
report_corners "shift global route before repair"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# hold at SS and FF
# the new buffers sit on paths that only shift times tightly: the functional mode constrains the
# crossings between mclk and hclk by a maximum delay of one mclk period without clock latency, and
# repairs hold on the scan inputs in its own session
if {[catch {repair_timing -hold -hold_margin $groute_shift_hold_margin_ps -max_buffer_percent 2} message]} {
  puts "shift: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_shift_hold.rpt
check_placement

# a net without guides is skipped by the detailed router and stays open without a marker
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "shift: [llength $unguided] nets have no guides, such as [lrange $unguided 0 4]"
}

estimate_parasitics -global_routing
report_corners "shift global route"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

write_db $build_dir/6_groute.odb
