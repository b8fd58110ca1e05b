source flow/backend.tcl
set_thread_count [dict get $stage_threads cts]
read_corners {ss ff}
read_db $build_dir/4_place.odb
read_func_sdc
set_parasitic_estimates
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# clock roots
# each tree starts at the output of its scan clock mux; the tree builder finds both roots through the
# muxes and balances the gated branches against the free ones only when it finds them itself
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set root_nets {}
set muxes {}
foreach inst [$block getInsts] {
  if {[string match AO22* [[$inst getMaster] getName]] && [regexp {u_[mh]clk_mux} [$inst getName]]} {
    lappend root_nets [output_net $inst]
    lappend muxes $inst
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

# clock muxes
# the RVT mux took 69 ps at SS into the root buffer and the tap root in run 18, the slowest stage of the
# tree, so both muxes take the SLVT cell of the same footprint
foreach inst $muxes {
  $inst swapMaster [$db findMaster $clock_mux_master]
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

# clock gates split
# the tree builder gives every gate a tree of at least two buffers below it, even over four registers,
# and pads the gates' own tree toward its deepest branch (run 18: ICG and 2 to 3 buffers, 110 to 125 ps,
# behind up to four delay buffers); each gate is copied until a copy drives at most one cluster of the
# size and diameter of a leaf, so that the copies stand in for the leaf buffers of the gated registers
proc split_sinks {sinks count} {
  global clock_cluster_diameter
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1} {
    if {[llength $sinks] < 2 || [ord::dbu_to_microns [expr {$width + $height}]] <= $clock_cluster_diameter} {
      return [list $sinks]
    }
    set count 2
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $low_count / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc place_at_centre {inst sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set master [$inst getMaster]
  $inst setLocation [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - [$master getWidth]) / 2)}] \
    [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - [$master getHeight]) / 2)}]
  $inst setPlacementStatus PLACED
}

proc split_gates {size master_name} {
  global block db
  set master [$db findMaster $master_name]
  set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] $inst
  }] {ICG*}]
  set copies 0
  foreach entry $gates {
    set gate [lindex $entry 1]
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    $gate swapMaster $master
    set parts [split_sinks $sinks [expr {([llength $sinks] + $size - 1) / $size}]]
    place_at_centre $gate [lindex $parts 0]
    for {set index 1} {$index < [llength $parts]} {incr index} {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_gclk$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink [lindex $parts $index] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy [lindex $parts $index]
      incr copies
    }
  }
  puts "cts: [llength $gates] clock gates, $copies copies added at up to $size registers a gate"
}

proc gated_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

if {$gate_split_size > 0} {
  split_gates $gate_split_size $gate_split_master
  global_connect
  detailed_placement
  estimate_parasitics -placement
  # the copies put up to seven times the SE load of each gate on the buffered scan_en nets, which also
  # carry the scan flops (on test_mode in run 18, 1,256 SE pins were left above 1.3 ns of slew), and
  # repair_design leaves a net that case analysis holds constant alone, so the case is lifted for this repair
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}

# register tree
# SLVT buffers take about 30 ps off the insertion delay of the LVT tree at this size, for a few
# hundred cells against the SLVT share
# with the gates split, the gate copies and the free registers are the sinks of one tree and the
# copies' nets are left out of it; set_cts_config -skip_nets fails in this build (a typo in its
# loop), so the nets are given to the builder directly
# -no_insertion_delay keeps the builder from a separate tree for the gates and from its delay
# buffers (69 in run 18, up to four on a path), since the gated branches are evened out below
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set balance_flag {}
if {$gate_split_size > 0} {
  foreach net [gated_nets] {
    cts::set_skip_clock_nets $net
  }
  set balance_flag -no_insertion_delay
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr root_only -repair_clock_nets {*}$balance_flag
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks mclk -digits 1

# builder buffers far from their loads
# the builder places a level's buffers at the branch points of its own topology, and one level-4
# buffer stood beside its sibling at (61, 158) um while its 13 leaf buffers lay 30 to 100 um away;
# its wire took 75 to 98 ps where every other level-4 net took at most 24 ps, and its 1,623 sinks
# ended 35 to 80 ps after the mean and set both the insertion delay and the skew of run 30 (376.4
# and 109.2 ps at SS, runs/30_release.rst); a builder buffer whose wire to its loads takes more
# than the limit below is moved to the middle of its loads, which lengthens only its input wire,
# a net of one or two loads, and the rounds repeat for the parents that the moves slow down
set recentre_wire_ps 35.0
proc wire_delay_ps {inst} {
  set output [$inst findITerm Y]
  set out_arrival [clock_arrival_ps [sta_pin $output] ss]
  set worst 0.0
  foreach iterm [load_iterms [$output getNet]] {
    set worst [expr {max($worst, [clock_arrival_ps [sta_pin $iterm] ss] - $out_arrival)}]
  }
  return $worst
}
proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set before [wire_delay_ps $inst]
    if {$before <= $recentre_wire_ps} {
      continue
    }
    set loads {}
    foreach iterm [load_iterms [[$inst findITerm Y] getNet]] {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    lassign [$inst getLocation] old_x old_y
    place_at_centre $inst $loads
    lassign [$inst getLocation] new_x new_y
    puts [format "cts: %s wire %.1f ps, moved from (%.1f, %.1f) to (%.1f, %.1f) um, the middle of its %d loads" \
      [$inst getName] $before [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
      [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] [llength $loads]]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
set worst_wire 0.0
set worst_name ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set delay [wire_delay_ps $inst]
    if {$delay > $worst_wire} {
      set worst_wire $delay
      set worst_name [$inst getName]
    }
  }
}
puts [format "cts: slowest builder buffer wire %.1f ps, at %s" $worst_wire $worst_name]
report_clock_latency -clocks mclk -digits 1

# gated branches
# the tree builder gives the free registers a tree of their own and pads it and the gated branches
# with chains of delay buffers toward its own latency estimate; on this netlist that left the free
# registers up to 100 ps behind the gated flops (runs/cts_gates.rst)
# chain ends are taken out while the flops below them stay later than the mean, then every branch
# that is still early gets a short chain of its own ahead of its head, which is a gate's clock pin,
# the input of a leaf buffer that drives only registers, the free registers of a leaf that also
# drives gates, or else the register's own clock pin
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_leaf_net {net} {
  foreach iterm [load_iterms $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      return 0
    }
  }
  return [is_buffer [[driver_iterm $net] getInst]]
}

# the free registers on a leaf that also drives gate copies form one branch
proc register_loads {net} {
  return [lmap iterm [load_iterms $net] {
    set master [[$iterm getInst] getMaster]
    expr {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock] ? [continue] : $iterm}
  }]
}

proc collect_branches {net head chain} {
  global branches branch_head branch_chain
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      collect_branches [[$inst findITerm GCLK] getNet] $iterm $chain
    } elseif {[is_buffer $inst]} {
      set below $chain
      if {[string match delaybuf_* [$inst getName]]} {
        lappend below [$inst getName]
      }
      collect_branches [[$inst findITerm Y] getNet] $head $below
    } else {
      set group [list $head]
      if {$head eq ""} {
        set group [list $iterm]
        if {[is_leaf_net $net]} {
          set group [list [[[driver_iterm $net] getInst] findITerm A]]
        } elseif {[is_buffer [[driver_iterm $net] getInst]]} {
          set group [register_loads $net]
        }
      }
      set name [iterm_name [lindex $group 0]]
      dict lappend branches $name $iterm
      dict set branch_head $name $group
      dict set branch_chain $name $chain
    }
  }
}

# mean SS arrival of each branch, over six of its sinks, and the mean over all sinks
proc branch_means {} {
  global branches
  set means [dict create]
  set total 0.0
  set weight 0
  dict for {name sinks} $branches {
    set count [llength $sinks]
    set step [expr {max(1, $count / 6)}]
    set values {}
    for {set index 0} {$index < $count} {incr index $step} {
      lappend values [clock_arrival_ps [sta_pin [lindex $sinks $index]] ss]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set means $name $mean
    set total [expr {$total + $count * $mean}]
    incr weight $count
  }
  return [list $means [expr {$total / $weight}] $weight]
}

proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [load_iterms $out_net] {
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# a pad that drives several registers ends in a leaf-sized buffer, since a BUFx4 driving seven
# registers took 41 to 45 ps where a stage is reckoned at 20 ps (run 18 placement, split gates)
proc pad_head {heads count master} {
  global block db pad_index pad_leaf_master
  set net [[lindex $heads 0] getNet]
  lassign [[[lindex $heads 0] getInst] getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    incr pad_index
    set stage_master [expr {$stage == $count - 1 && [llength $heads] > 1 ? $pad_leaf_master : $master}]
    set inst [odb::dbInst_create $block [$db findMaster $stage_master] clock_pad_$pad_index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_pad_${pad_index}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  foreach head $heads {
    $head connect $net
  }
}

set branches [dict create]
set branch_head [dict create]
set branch_chain [dict create]
collect_branches $mclk_root "" {}

# chain ends, one element of a chain a round
set delay_stage_ps 20.0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  lassign [branch_means] means target
  set below [dict create]
  dict for {name mean} $means {
    foreach element [dict get $branch_chain $name] {
      dict lappend below $element [list [llength [dict get $branches $name]] $mean]
    }
  }
  set removed 0
  set seen [dict create]
  dict for {name chain} $branch_chain {
    set alive [lmap element $chain {expr {[$block findInst $element] ne "NULL" ? $element : [continue]}}]
    set element [lindex $alive end]
    if {$element eq "" || [dict exists $seen $element]} {
      continue
    }
    dict set seen $element 1
    set inst [$block findInst $element]
    if {[llength [load_iterms [[$inst findITerm Y] getNet]]] != 1} {
      continue
    }
    set sum 0.0
    set count 0
    foreach entry [dict get $below $element] {
      lassign $entry flops mean
      set sum [expr {$sum + $flops * $mean}]
      incr count $flops
    }
    if {$sum / $count - $target > 0.7 * $delay_stage_ps} {
      bypass_buffer $inst
      incr removed
    }
  }
  set values [dict values $means]
  puts [format "cts: gated branches round %d, mean %.1f ps, branches %.1f to %.1f ps, %d chain ends removed" \
    $round $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $removed]
  if {$removed == 0} {
    break
  }
}

# launch registers of clock gate enables
# a gate copy is clocked a gate delay ahead of its registers, so its enable has that much less time,
# and padding the launching register's branch took more (run 26: a decode pipe offset register behind
# four pads, 99 ps, into a split gate enable at -84.8 ps on global-route parasitics), so such branches
# are padded only up to the mean when the enable has less than a global route's loss of slack
set gate_launch [dict create]
set gate_slack_ps 60.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [sta_pin [$inst findITerm ENA]]
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack > $gate_slack_ps} {
    continue
  }
  foreach pin [get_fanin -to $enable -startpoints_only -flat] {
    # odb keeps the brackets of a flattened name escaped, where the timer gives them bare
    if {![$pin is_top_level_port]} {
      dict set gate_launch [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]] 1
    }
  }
}
puts "cts: [dict size $gate_launch] registers launch clock gate enables with less than $gate_slack_ps ps of setup slack"

proc launches_gate {name} {
  global branches gate_launch
  foreach iterm [dict get $branches $name] {
    if {[dict exists $gate_launch [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# early branches padded toward the arrival that nine tenths of the flops reach
set pad_master BUFx4_ASAP7_75t_SL
set pad_leaf_master BUFx16f_ASAP7_75t_SL
set pad_index 0
lassign [branch_means] means overall_mean weight
set seen 0
foreach {name mean} [lsort -real -stride 2 -index 1 $means] {
  incr seen [llength [dict get $branches $name]]
  if {$seen >= 0.9 * $weight} {
    set target $mean
    break
  }
}
set padded 0
set held 0
dict for {name mean} $means {
  set branch_target $target
  if {[launches_gate $name]} {
    set branch_target [expr {min($target, $overall_mean)}]
    incr held
  }
  if {$mean < $branch_target - 0.75 * $delay_stage_ps} {
    pad_head [dict get $branch_head $name] [expr {max(1, int(round(($branch_target - $mean) / $delay_stage_ps)))}] $pad_master
    incr padded
  }
}
puts "cts: $held branches launch clock gate enables and are padded only up to the mean of [format %.1f $overall_mean] ps"
estimate_parasitics -placement
lassign [branch_means] means mean
set values [dict values $means]
puts [format "cts: %d of %d branches padded toward %.1f ps, branches now %.1f to %.1f ps, mean %.1f ps" \
  $padded [dict size $means] $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
report_clock_latency -clocks mclk -digits 1

# scan chains in clock order
# the chains were stitched by location before the tree, so a scan input was often captured by a flop
# clocked later than the one that launched it (18,307 hold misses in run 08); each chain keeps its
# flops but visits its leaf groups in bands of FF arrival from the latest to the earliest, and the
# groups of a band by nearest neighbour
# visiting the groups in strict arrival order left hops of up to the chain's width on functional
# outputs, 404 ps of setup at a clock gate enable (runs/12_clock_tree.rst), so the long hops are
# buffered by repair_design afterwards
proc scan_successor {net} {
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_buffer $inst]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc band_order {groups x y} {
  set order {}
  while {[llength $groups]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach group $groups {
      lassign $group arrival group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set group [lindex $groups $best]
    lappend order $group
    lassign $group arrival x y
    set groups [lreplace $groups $best $best]
  }
  return $order
}

set chain_orders {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops {}
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  while {[set next [scan_successor $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set groups [dict create]
  foreach inst $flops {
    set arrival [clock_arrival_ps [sta_pin [$inst findITerm CLK]] ff]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $arrival $inst]
  }
  set bands [dict create]
  dict for {leaf members} $groups {
    set members [lsort -real -decreasing -index 0 $members]
    set insts [lmap member $members {lindex $member 1}]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set band [expr {int(floor([lindex $members end 0] / $scan_band_ps))}]
    dict lappend bands $band [list [lindex $members end 0] \
      [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $insts]
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set order {}
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    foreach group [band_order [dict get $bands $band] $x $y] {
      lappend order {*}[lindex $group 3]
      lassign $group arrival x y
    }
  }
  lappend chain_orders $order
}

set index 0
foreach order $chain_orders {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts "cts: chain $index restitched in clock order, [llength $order] flops"
  incr index
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# scheduled taps
# a root buffer of their own beside the mux keeps the taps' wires off the register tree's root
# each group hangs on it through a chain of buffers that runs toward the group, then one leaf buffer
# beside every SRAM clock pin; the chain length sets the group's offset and each leaf's size trims its pin
set chain_master BUFx6f_ASAP7_75t_SL
set drive_master BUFx12f_ASAP7_75t_SL
set chain_masters {BUFx6f_ASAP7_75t_SL}
set leaf_masters {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_start BUFx4f_ASAP7_75t_SL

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
    set net [new_clock_net clock_tap_${group}_leaf${index}_out]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    lappend leaves $leaf
    incr index
  }
  return $leaves
}

# each leaf size is tried on all taps at once, so that one estimate and one timing update serve every
# group, and each pin keeps its own; the chain keeps the size its length was found with, because an
# estimate of the whole design takes over a minute and the leaves cover a fraction of a stage
# the SS offset is what the read paths need, so it decides, and the FF offset weighs a fifth
proc trim_taps {taps} {
  global block chain_masters leaf_masters
  set nominal_ss [nominal_latency_ps ss]
  set nominal_ff [nominal_latency_ps ff]
  set cost [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      unset_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  foreach chain $chain_masters {
    foreach leaf_master $leaf_masters {
      dict for {group tap} $taps {
        lassign $tap leaves iterms
        foreach inst [$block getInsts] {
          if {[string match "clock_tap_${group}_stage*" [$inst getName]]} {
            replace_cell [$inst getName] $chain
          }
        }
        foreach leaf $leaves {
          replace_cell [$leaf getName] $leaf_master
        }
      }
      estimate_parasitics -placement
      dict for {group tap} $taps {
        lassign $tap leaves iterms
        lassign [schedule_entry $group] name macro pin offset_ss offset_ff
        foreach leaf $leaves iterm $iterms {
          set pin [sta_pin $iterm]
          set miss_ss [expr {abs([clock_arrival_ps $pin ss] - $nominal_ss - $offset_ss)}]
          set miss_ff [expr {abs([clock_arrival_ps $pin ff] - $nominal_ff - $offset_ff)}]
          dict set cost $group $chain [$leaf getName] $leaf_master [expr {$miss_ss + 0.2 * $miss_ff}]
        }
      }
    }
  }
  dict for {group tap} $taps {
    set best_chain ""
    dict for {chain pins} [dict get $cost $group] {
      set total 0.0
      dict for {name choices} $pins {
        set total [expr {$total + [tcl::mathfunc::min {*}[dict values $choices]]}]
      }
      if {$best_chain eq "" || $total < $best_total} {
        set best_chain $chain
        set best_total $total
      }
    }
    foreach inst [$block getInsts] {
      if {[string match "clock_tap_${group}_stage*" [$inst getName]]} {
        replace_cell [$inst getName] $best_chain
      }
    }
    dict for {name choices} [dict get $cost $group $best_chain] {
      set ranked [lsort -real -stride 2 -index 1 $choices]
      replace_cell $name [lindex $ranked 0]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      set_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  estimate_parasitics -placement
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
set tap_root [new_clock_net clock_tap_root_out]
[$tap_root_inst findITerm Y] connect $tap_root
estimate_parasitics -placement

# the taps hardly load the register tree, so its mean latency is taken once for all groups
# every round builds the pending groups, estimates once and moves each group's chain length by the
# measured delay of a stage
set groups [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
set nominal [nominal_latency_ps ss]
set stages [dict create]
set stage_delay [dict create]
set tried [dict create]
foreach group $groups {
  dict set group_iterms $group [lmap sink [lsearch -all -inline -index 0 $sinks $group] {lindex $sink 1}]
  dict set stages $group 0
  dict set stage_delay $group 15.0
}
set pending $groups
while {[llength $pending]} {
  foreach group $pending {
    build_tap $group [dict get $group_iterms $group] [dict get $stages $group]
  }
  estimate_parasitics -placement
  set next_pending {}
  foreach group $pending {
    set count [dict get $stages $group]
    set offset [lindex [schedule_entry $group] 3]
    set error [expr {[mean [group_arrivals [dict get $group_iterms $group]]] - $nominal - $offset}]
    puts [format "cts: tap %s with %d chain stages lands %.1f ps from its target" $group $count $error]
    if {[dict exists $tried $group]} {
      lassign [lindex [dict get $tried $group] end] last_count last_error
      dict set stage_delay $group [expr {max(5.0, ($error - $last_error) / double($count - $last_count))}]
    }
    dict lappend tried $group [list $count $error]
    set step [expr {int(round(-$error / [dict get $stage_delay $group]))}]
    set next [expr {$count + $step}]
    set counts [lmap attempt [dict get $tried $group] {lindex $attempt 0}]
    if {$step != 0 && $next >= 0 && $next in $counts} {
      set next [expr {$count + ($step > 0 ? 1 : -1)}]
    }
    if {$step != 0 && $next >= 0 && $next ni $counts} {
      dict set stages $group $next
      lappend next_pending $group
    }
  }
  set pending $next_pending
}

# the nearest chain length of each group, then every leaf sized to its own pin
set taps [dict create]
foreach group $groups {
  set best [lindex [lsort -real -index 1 [lmap attempt [dict get $tried $group] {
    list [lindex $attempt 0] [expr {abs([lindex $attempt 1])}]
  }]] 0 0]
  set leaves [build_tap $group [dict get $group_iterms $group] $best]
  dict set taps $group [list $leaves [dict get $group_iterms $group] [lindex [schedule_entry $group] 3]]
}
estimate_parasitics -placement
trim_taps $taps

set hclk_mux ""
foreach inst $muxes {
  if {$inst ne $mclk_mux} {
    set hclk_mux $inst
  }
}

# scan clock distribution
# scan_clk reached the hclk mux about 100 ps before the mclk mux through the wire buffers of the
# placement repair (run 26), a lead that the hclk delay below could not see from the mux outputs;
# the pin now feeds one split buffer midway between the two muxes, which drives each over a leg of
# equal length with one buffer at its middle, and the measured legs join the delay's target
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_buffers {}
set scan_sinks {}
set pending [list $scan_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend scan_buffers $inst
      lappend pending [output_net $inst]
    } else {
      lappend scan_sinks $iterm
    }
  }
}
set scan_mux_pins [dict create]
foreach iterm $scan_sinks {
  set inst [$iterm getInst]
  if {$inst eq $mclk_mux} {
    dict set scan_mux_pins mclk $iterm
  } elseif {$inst eq $hclk_mux} {
    dict set scan_mux_pins hclk $iterm
  } else {
    error "cts: scan_clk reaches [iterm_name $iterm], which is neither clock mux"
  }
}
if {[dict size $scan_mux_pins] != 2 || [llength $scan_sinks] != 2} {
  error "cts: scan_clk reaches [llength $scan_sinks] pins, expected one on each clock mux"
}
foreach inst $scan_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $scan_sinks {
  $iterm disconnect
}

set scan_stage_length 80.0
lassign [$mclk_mux getLocation] mclk_x mclk_y
lassign [$hclk_mux getLocation] hclk_x hclk_y
set split_x [expr {($mclk_x + $hclk_x) / 2.0}]
set split_y [expr {($mclk_y + $hclk_y) / 2.0}]
set pin_box [$scan_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_length [expr {(abs($split_x - $pin_x) + abs($split_y - $pin_y)) / $dbu_per_micron}]
set trunk_stages [expr {max(0, int(ceil($trunk_length / $scan_stage_length)) - 1)}]
set previous $scan_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {($stage + 1.0) / ($trunk_stages + 1.0)}]
  set inst [place_new clock_scan_stage$stage $chain_master \
    [expr {$pin_x + $fraction * ($split_x - $pin_x)}] [expr {$pin_y + $fraction * ($split_y - $pin_y)}]]
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_scan_net$stage]
  [$inst findITerm Y] connect $previous
}
set split [place_new clock_scan_split $drive_master $split_x $split_y]
[$split findITerm A] connect $previous
set split_net [odb::dbNet_create $block clock_scan_split_out]
[$split findITerm Y] connect $split_net
foreach clock {mclk hclk} mux_x [list $mclk_x $hclk_x] mux_y [list $mclk_y $hclk_y] {
  set leg [place_new clock_scan_leg_$clock $drive_master [expr {($split_x + $mux_x) / 2.0}] [expr {($split_y + $mux_y) / 2.0}]]
  [$leg findITerm A] connect $split_net
  set leg_net [odb::dbNet_create $block clock_scan_leg_${clock}_out]
  [$leg findITerm Y] connect $leg_net
  [dict get $scan_mux_pins $clock] connect $leg_net
}
puts [format "cts: scan_clk split at %.1f %.1f um, %d trunk stages over %.1f um, legs of %.1f um" \
  [expr {$split_x / $dbu_per_micron}] [expr {$split_y / $dbu_per_micron}] $trunk_stages $trunk_length \
  [expr {(abs($mclk_x - $hclk_x) + abs($mclk_y - $hclk_y)) / 2.0 / $dbu_per_micron}]]

# scan_clk is no clock in func, so a probe clock on its pin gives the legs' arrivals at the muxes,
# whose select holds the scan inputs off both trees here
estimate_parasitics -placement
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set scan_leg_ps [dict create]
foreach clock {mclk hclk} {
  dict set scan_leg_ps $clock [clock_arrival_ps [sta_pin [dict get $scan_mux_pins $clock]] ss]
}
delete_clock [get_clocks scan_probe]
set scan_lead [expr {[dict get $scan_leg_ps mclk] - [dict get $scan_leg_ps hclk]}]
puts [format "cts: scan_clk at the mclk mux %.1f ps, at the hclk mux %.1f ps" \
  [dict get $scan_leg_ps mclk] [dict get $scan_leg_ps hclk]]

# hclk tree delay
# in shift both trees hang on scan_clk, and the hclk tree, about 300 ps shallower than the mclk tree,
# launched into mclk registers that missed hold by up to 296 ps at SS (run 25); a buffer chain at the
# hclk root brings the hclk registers' depth from the scan_clk pin to that of the mclk registers
set hclk_root [output_net $hclk_mux]
set hclk_loads [load_iterms $hclk_root]

proc tree_depth_ps {clock mux} {
  set mux_arrival [clock_arrival_ps [sta_pin [$mux findITerm Y]] ss]
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means ss] * 1e12 - $mux_arrival}]
}

proc build_hclk_delay {stages} {
  global block hclk_mux hclk_root hclk_loads chain_master
  foreach inst [$block getInsts] {
    if {[string match clock_hclk_delay_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clock_hclk_delay_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign [$hclk_mux getLocation] mux_x mux_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $hclk_loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $hclk_loads]}]
  set load_y [expr {$sum_y / [llength $hclk_loads]}]

  set previous $hclk_root
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage + 1.0) / ($stages + 1.0)}]
    set x [expr {$mux_x + $fraction * ($load_x - $mux_x)}]
    set y [expr {$mux_y + $fraction * ($load_y - $mux_y)}]
    set inst [place_new clock_hclk_delay_stage$stage $chain_master $x $y]
    [$inst findITerm A] connect $previous
    set previous [new_clock_net clock_hclk_delay_net$stage]
    [$inst findITerm Y] connect $previous
  }
  foreach iterm $hclk_loads {
    $iterm connect $previous
  }
}

set mclk_depth [tree_depth_ps mclk $mclk_mux]
set hclk_stages 0
set hclk_stage_ps 15.0
set hclk_tried {}
for {set round 0} {$round < 6} {incr round} {
  build_hclk_delay $hclk_stages
  estimate_parasitics -placement
  set shortfall [expr {$mclk_depth + $scan_lead - [tree_depth_ps hclk $hclk_mux]}]
  puts [format "cts: hclk delay of %d stages, %.1f ps short of the mclk depth of %.1f ps" $hclk_stages $shortfall $mclk_depth]
  if {[llength $hclk_tried]} {
    lassign [lindex $hclk_tried end] last_stages last_shortfall
    set hclk_stage_ps [expr {max(5.0, ($last_shortfall - $shortfall) / double($hclk_stages - $last_stages))}]
  }
  lappend hclk_tried [list $hclk_stages $shortfall]
  set next [expr {max(0, $hclk_stages + int(round($shortfall / $hclk_stage_ps)))}]
  if {$next == $hclk_stages || $next in [lmap attempt $hclk_tried {lindex $attempt 0}]} {
    break
  }
  set hclk_stages $next
}
set best [lindex [lsort -real -index 1 [lmap attempt $hclk_tried {
  list [lindex $attempt 0] [expr {abs([lindex $attempt 1])}]
}]] 0 0]
if {$best != $hclk_stages} {
  set hclk_stages $best
  build_hclk_delay $hclk_stages
  estimate_parasitics -placement
}
puts [format "cts: hclk delay of %d stages, %.1f ps short of the mclk depth" $hclk_stages \
  [expr {[tree_depth_ps mclk $mclk_mux] + $scan_lead - [tree_depth_ps hclk $hclk_mux]}]]

# repairs leave the taps, the hclk delay and the scan clock distribution alone
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|hclk_delay|scan)_} [$inst getName]]} {
    set_dont_touch [sta::find_instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(tap|hclk_delay|scan)_} [$net getName]] || $net eq $scan_net} {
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

write_db $build_dir/5_1_tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_func_sdc
estimate_parasitics -placement
report_corners "cts before repair"
report_offsets $sinks

# timing repair, setup at SS, then hold at both corners
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
# a hold repair that reaches its buffer budget stops with RSZ-0060, and what is left stays in the reports
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 12} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring

# leaves trimmed again on the legal placement and the repaired netlist
estimate_parasitics -placement
trim_taps $taps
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

write_db $build_dir/5_2_tree_func.odb
