source flow/backend.tcl
set_thread_count [dict get $stage_threads swaps]
read_corners {ss ff}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
# clock nets on the global route's layers (flow/config.tcl)
set_routing_layers -signal $min_layer-$max_layer -clock $groute_clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_swaps.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/8_swaps.spef
}
report_corners "route"

# threshold-voltage swaps for setup
# the resizer's swap goes through the global router's callback, which crashes unless the router is
# open (run 25), and with it open the swapped cells' nets lost their wires, so this session only
# finds the swaps and the final stage makes them on a fresh copy of the database
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -max_passes 4 -max_iterations $eco_iterations \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
report_corners "swaps"

set swaps [open $build_dir/8_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "swaps: the repair added $name"
  }
  if {[dict get $before $name] ne $master} {
    puts $swaps [list $name [dict get $before $name] $master]
  }
}
close $swaps
if {[dict size $before] != [llength [$block getInsts]]} {
  error "swaps: the repair removed cells"
}
