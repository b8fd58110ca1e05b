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

# register swaps for the setup misses that are left
# every scan flop is on the dont-use list, so that no repair can put a plain flop in its place, and
# the repair above therefore swaps no register; the launching register of a missing path may take
# the SLVT twin of its own master, the same scan cell on the same footprint. A swap stays only where
# the total negative setup slack gets better, the worst setup slack at SS no worse, and hold at FF
# no worse, neither its worst slack nor the count of endpoints that miss (run 37: the repair left -4.2 ps on a path launched by an LVT scan
# flop with 131 ps from clock to QN)
proc scene_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
set register_swaps 0
set register_kept {}
set register_tried {}
set skipped [dict create tried 0 cell 0 vt 0 twin 0]
while {[scene_slack ss max] < 0.0 && [llength $register_tried] < 200} {
  # the names are taken before any other timing query, which would free the path ends
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene ss] -group_path_count 200 \
                      -slack_max 0 -sort_by_slack] {
    set pin [get_full_name [get_property $path_end startpoint]]
    set sta_inst [sta::find_instance [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    # odb escapes the brackets of a name that STA gives plain, so the instance is mapped, not looked up
    lappend starts [expr {$sta_inst eq "NULL" || $sta_inst eq "" ? "" : [[sta::sta_to_db_inst $sta_inst] getName]}]
  }
  set candidate ""
  foreach name $starts {
    if {$name in $register_tried} {
      dict incr skipped tried
      continue
    }
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    if {$inst eq "NULL"} {
      dict incr skipped cell
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      dict incr skipped vt
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      dict incr skipped twin
      continue
    }
    set candidate $name
    break
  }
  if {$candidate eq ""} {
    break
  }
  lappend register_tried $candidate
  set inst [$block findInst $candidate]
  set old [$inst getMaster]
  set setup_before [scene_slack ss max]
  set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_before [scene_slack ff min]
  set misses_before [sta::endpoint_violation_count min]
  $inst swapMaster $twin
  set setup_after [scene_slack ss max]
  set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_after [scene_slack ff min]
  set misses_after [sta::endpoint_violation_count min]
  if {$setup_after >= $setup_before && $tns_after > $tns_before && $hold_after >= $hold_before
      && $misses_after <= $misses_before} {
    incr register_swaps
    lappend register_kept $candidate
  } else {
    $inst swapMaster $old
  }
  puts [format "swaps: %s to %s: setup %.1f to %.1f ps (TNS %.1f to %.1f) at SS, hold %.1f to %.1f ps at FF, %d to %d hold misses, %s" \
        $candidate [$twin getName] $setup_before $setup_after $tns_before $tns_after $hold_before $hold_after \
        $misses_before $misses_after \
        [expr {$candidate in $register_kept ? "kept" : "undone"}]]
}
puts "swaps: $register_swaps of [llength $register_tried] launching registers swapped to SLVT (passed over: $skipped)"
report_corners "swaps with registers"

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
