# tree trial T of run 32, not part of the flow: inserted after set_propagated_clock of flow/5_cts.tcl by
# runs/trials/make_tree_trial.sh; the tree stage then runs to its first database (before repair)
# trial T: own two-level trunk in place of the builder's upper levels
proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
# the builder's binary tree takes five buffer levels (clkbuf_1 to clkbuf_4, with a single-load repeat)
# from its root buffer to the 16 level-4 buffers, at about 22 ps a level with short wires, and the
# level-4 nets then span up to 100 um; here the root buffer drives four buffers at the middles of
# four groups of the frontier, each of which drives four buffers at the middles of its subgroups
set trunk_a_master BUFx24_ASAP7_75t_SL
set trunk_b_master BUFx16f_ASAP7_75t_SL
set trunk_a_count 4
set trunk_b_count 16
proc root_buffer {net} {
  foreach iterm [load_iterms $net] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  error "trunk: no builder root buffer on [$net getName]"
}
proc upper_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]] && ![string match clkbuf_0_* [$inst getName]]}]
}
# the frontier: every load below the builder's upper levels
set root_buf [root_buffer $mclk_root]
set upper {}
set frontier {}
set stack [list [[$root_buf findITerm Y] getNet]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[upper_buffer $inst]} {
      lappend upper $inst
      lappend stack [[$inst findITerm Y] getNet]
    } else {
      lappend frontier $iterm
    }
  }
}
set dummies 0
set loads {}
foreach iterm $frontier {
  set inst [$iterm getInst]
  set out [$inst findITerm Y]
  if {$out ne "NULL" && ([$out getNet] eq "NULL" || [llength [load_iterms [$out getNet]]] == 0)} {
    incr dummies
    odb::dbInst_destroy $inst
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $iterm $x $y]
}
puts "trunk: [llength $upper] builder buffers above the frontier of [llength $loads] loads, $dummies dummy loads removed"

# k-means on the load positions, seeded by the farthest-point rule from the first load in name order
proc kmeans {points k} {
  set points [lsort -index 0 -dictionary $points]
  set centres [list [lrange [lindex $points 0] 1 2]]
  while {[llength $centres] < $k} {
    set best -1; set far {}
    foreach p $points {
      lassign $p - x y
      set near 1e30
      foreach c $centres { set near [expr {min($near, abs($x - [lindex $c 0]) + abs($y - [lindex $c 1]))}] }
      if {$near > $best} { set best $near; set far [list $x $y] }
    }
    lappend centres $far
  }
  for {set iter 0} {$iter < 30} {incr iter} {
    set groups [lrepeat $k {}]
    foreach p $points {
      lassign $p - x y
      set bi 0; set bd 1e30
      for {set i 0} {$i < $k} {incr i} {
        set c [lindex $centres $i]
        set d [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
        if {$d < $bd} { set bd $d; set bi $i }
      }
      lset groups $bi [concat [lindex $groups $bi] [list $p]]
    }
    set moved 0
    for {set i 0} {$i < $k} {incr i} {
      set g [lindex $groups $i]
      if {[llength $g] == 0} { continue }
      set xs [lmap p $g {lindex $p 1}]; set ys [lmap p $g {lindex $p 2}]
      set c [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
      if {$c ne [lindex $centres $i]} { incr moved; lset centres $i $c }
    }
    if {$moved == 0} { break }
  }
  set result {}
  foreach g $groups { if {[llength $g] > 0} { lappend result $g } }
  return $result
}

# the builder's upper levels go
set root_net [[$root_buf findITerm Y] getNet]
foreach entry $loads { [lindex $entry 0] disconnect }
foreach inst $upper {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
proc trunk_buffer {name master_name sinks} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach sink $sinks { [lindex $sink 0] connect $net }
  place_at_centre $inst $sinks
  lassign [[$inst findITerm A] getAvgXY] found x y
  return [list [$inst findITerm A] $x $y]
}
set b_inputs {}
set index 0
foreach group [kmeans $loads $trunk_b_count] {
  lappend b_inputs [trunk_buffer clock_trunk_b_$index $trunk_b_master $group]
  puts [format "trunk: b %d drives %d loads" $index [llength $group]]
  incr index
}
set index 0
foreach group [kmeans $b_inputs $trunk_a_count] {
  set a_input [trunk_buffer clock_trunk_a_$index $trunk_a_master $group]
  [lindex $a_input 0] connect $root_net
  incr index
}
lassign [$root_buf getLocation] rx ry
puts [format "trunk: %d a and %d b buffers under the root buffer at (%.1f, %.1f) um" $index [llength $b_inputs] [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]]
estimate_parasitics -placement
report_clock_latency -clocks mclk -digits 1
