source flow/backend.tcl
read_corners {ss ff}
read_db $build_dir/4_place.odb
read_func_sdc
set_parasitic_estimates
set_dont_use $dont_use
set block [ord::get_db_block]

# clock roots
# each tree starts at the output of its scan clock mux, and every gated branch below it is listed
# so that the tree builder gives it a tree of its own
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set root_nets {}
set gated_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match AO22* $master] && [regexp {u_[mh]clk_mux} $name]} {
    lappend root_nets [output_net $inst]
  } elseif {[string match ICG* $master] && [output_net $inst] ne "NULL"} {
    lappend gated_nets [output_net $inst]
  }
}
if {[llength $root_nets] != 2} {
  error "cts: found [llength $root_nets] clock mux outputs, expected the mclk and hclk muxes"
}
set mclk_root ""
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *u_mclk_mux* [[$iterm getInst] getName]]} {
      set mclk_root $net
      set mclk_mux [$iterm getInst]
    }
  }
}

# scheduled sinks off the register tree
set sinks [scheduled_sinks]
if {[llength $sinks] != $scheduled_pin_count} {
  error "cts: found [llength $sinks] scheduled SRAM clock pins, expected $scheduled_pin_count"
}
foreach sink $sinks {
  set iterm [lindex $sink 1]
  if {[$iterm getNet] ne $mclk_root} {
    error "cts: [iterm_name $iterm] is not on the mclk root net [$mclk_root getName]"
  }
  $iterm disconnect
}
puts "cts: [llength $sinks] SRAM clock pins taken off [$mclk_root getName]"

# register tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_nets [lmap net [concat $root_nets $gated_nets] {$net getName}]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 45 \
  -apply_ndr root_only -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks mclk -digits 1

# scheduled taps
# a root buffer of their own beside the mux keeps the taps' wires off the register tree's root
# each group hangs on it through a chain of buffers that runs toward the group, then one leaf buffer
# beside every SRAM clock pin; the chain length sets the group's offset and each leaf's size trims its pin
set chain_master BUFx6f_ASAP7_75t_L
set drive_master BUFx12f_ASAP7_75t_L
set leaf_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_start BUFx4f_ASAP7_75t_L
set db [ord::get_db]

proc place_new {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc remove_tap {group} {
  global block
  foreach inst [$block getInsts] {
    if {[string match "clock_tap_${group}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match "clock_tap_${group}_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# beside the pin, just outside the macro's keep-out
proc leaf_location {iterm} {
  global macro_halo
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set clearance [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $clearance}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  return [list $x $y]
}

proc build_tap {group iterms stages} {
  global tap_root tap_root_inst chain_master drive_master leaf_start
  remove_tap $group
  lassign [$tap_root_inst getLocation] root_x root_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $iterms]}]
  set center_y [expr {$sum_y / [llength $iterms]}]

  set previous $tap_root
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage + 1.0) / ($stages + 1.0)}]
    set x [expr {$root_x + $fraction * ($center_x - $root_x)}]
    set y [expr {$root_y + $fraction * ($center_y - $root_y)}]
    set inst [place_new clock_tap_${group}_stage$stage $chain_master $x $y]
    [$inst findITerm A] connect $previous
    set previous [new_clock_net clock_tap_${group}_chain$stage]
    [$inst findITerm Y] connect $previous
  }

  set drive [place_new clock_tap_${group}_drive $drive_master $center_x $center_y]
  [$drive findITerm A] connect $previous
  set trunk [new_clock_net clock_tap_${group}_trunk]
  [$drive findITerm Y] connect $trunk

  set leaves {}
  set index 0
  foreach iterm $iterms {
    lassign [leaf_location $iterm] x y
    set leaf [place_new clock_tap_${group}_leaf$index $leaf_start $x $y]
    [$leaf findITerm A] connect $trunk
    set net [new_clock_net clock_tap_${group}_leaf$index]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    lappend leaves $leaf
    incr index
  }
  return $leaves
}

# estimates only for the nets of one tap, which is much faster than a whole estimate
proc refresh_tap {group} {
  global block
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name eq "clock_tap_root" || [string match "clock_tap_${group}_*" $name]} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
}

proc refresh_nets {names} {
  foreach name $names {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# every leaf of a group takes each size in turn, so that one timing update serves the whole group
proc trim_leaves {group leaves iterms target} {
  global leaf_masters
  set names [lmap leaf $leaves {$leaf getName}]
  foreach name $names {
    unset_dont_touch [sta::find_instance $name]
  }
  set misses [dict create]
  foreach master $leaf_masters {
    foreach name $names {
      replace_cell $name $master
    }
    refresh_nets [concat clock_tap_${group}_trunk $names]
    foreach name $names arrival [group_arrivals $iterms] {
      dict lappend misses $name [list $master [expr {abs($arrival - $target)}]]
    }
  }
  foreach name $names {
    replace_cell $name [lindex [lsort -real -index 1 [dict get $misses $name]] 0 0]
    set_dont_touch [sta::find_instance $name]
  }
  refresh_nets [concat clock_tap_${group}_trunk $names]
}

proc group_arrivals {iterms} {
  return [lmap iterm $iterms {clock_arrival_ps [sta_pin $iterm] ss}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

lassign [$mclk_mux getLocation] mux_x mux_y
set tap_root_inst [place_new clock_tap_root $drive_master $mux_x $mux_y]
[$tap_root_inst findITerm A] connect $mclk_root
set tap_root [new_clock_net clock_tap_root]
[$tap_root_inst findITerm Y] connect $tap_root
refresh_nets [list [$mclk_root getName] clock_tap_root]

# the taps hardly load the register tree, so its mean latency is taken once for all groups
set groups [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
set tap_leaves [dict create]
set nominal [nominal_latency_ps ss]
foreach group $groups {
  set iterms [lmap sink [lsearch -all -inline -index 0 $sinks $group] {lindex $sink 1}]
  set offset [lindex [schedule_entry $group] 3]
  set stages 0
  set stage_delay 15.0
  set tried [dict create]
  set previous {}
  while {1} {
    set leaves [build_tap $group $iterms $stages]
    refresh_tap $group
    set error [expr {[mean [group_arrivals $iterms]] - $nominal - $offset}]
    puts [format "cts: tap %s with %d chain stages lands %.1f ps from its target" $group $stages $error]
    dict set tried $stages $error
    if {[llength $previous]} {
      lassign $previous last_stages last_error
      set stage_delay [expr {max(5.0, ($error - $last_error) / double($stages - $last_stages))}]
    }
    set previous [list $stages $error]
    set step [expr {int(round(-$error / $stage_delay))}]
    set next [expr {$stages + $step}]
    if {$step == 0 || $next < 0} {
      break
    }
    if {[dict exists $tried $next]} {
      set next [expr {$stages + ($step > 0 ? 1 : -1)}]
      if {[dict exists $tried $next]} {
        break
      }
    }
    set stages $next
  }
  # the nearest chain length wins, then every leaf is sized to its own pin
  set best [lindex [lsort -real -index 1 [lmap {count error} $tried {list $count [expr {abs($error)}]}]] 0 0]
  if {$best != $stages} {
    set leaves [build_tap $group $iterms $best]
    refresh_tap $group
  }
  foreach leaf $leaves {
    set_dont_touch [sta::find_instance [$leaf getName]]
  }
  trim_leaves $group $leaves $iterms [expr {$nominal + $offset}]
  dict set tap_leaves $group [list $leaves $iterms $offset]
}

# repairs leave the taps alone
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set_dont_touch [sta::find_instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}

proc report_offsets {sinks} {
  foreach corner {ss ff} {
    set nominal [nominal_latency_ps $corner]
    puts [format "cts: mclk nominal latency %s %.1f ps" $corner $nominal]
    foreach sink $sinks {
      lassign $sink group iterm
      set planned [lindex [schedule_entry $group] [expr {$corner eq "ss" ? 3 : 4}]]
      set achieved [expr {[clock_arrival_ps [sta_pin $iterm] $corner] - $nominal}]
      puts [format "cts: offset %s %-11s %-64s planned %4.0f achieved %6.1f" $corner $group [iterm_name $iterm] $planned $achieved]
    }
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_func_sdc
estimate_parasitics -placement
report_corners "cts before repair"
report_offsets $sinks

# timing repair, setup at SS, then hold at both corners
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 12
detailed_placement
optimize_mirroring

# leaves trimmed again on the legal placement and the repaired netlist
estimate_parasitics -placement
set nominal [nominal_latency_ps ss]
dict for {group tap} $tap_leaves {
  lassign $tap leaves iterms offset
  trim_leaves $group $leaves $iterms [expr {$nominal + $offset}]
}
detailed_placement
check_placement

# offsets
estimate_parasitics -placement
report_offsets $sinks

# reports
report_clock_skew -digits 1
report_corners "cts"
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_cts.odb
