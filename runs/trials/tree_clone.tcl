# tree trial C of run 32, not part of the flow: inserted after set_propagated_clock of flow/5_cts.tcl by
# runs/trials/make_tree_trial.sh; the tree stage then runs to its first database (before repair)
# trial C: platform clock wire estimate after the builder, and builder buffers with long wires cloned
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc clone_wire_ps {inst} {
  set output [$inst findITerm Y]
  set out_arrival [clock_arrival_ps [sta_pin $output] ss]
  set worst 0.0
  foreach iterm [load_iterms [$output getNet]] {
    set worst [expr {max($worst, [clock_arrival_ps [sta_pin $iterm] ss] - $out_arrival)}]
  }
  return $worst
}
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


set clone_limit_ps 25.0
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set cloned 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match *_clone* [$inst getName]]} { continue }
    set wire [clone_wire_ps $inst]
    if {$wire <= $clone_limit_ps} { continue }
    set loads {}
    foreach iterm [load_iterms [[$inst findITerm Y] getNet]] {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { continue }
    set k [expr {min([llength $loads], $wire > 45.0 ? 3 : 2)}]
    set groups [kmeans $loads $k]
    place_at_centre $inst [lindex $groups 0]
    set in_net [[$inst findITerm A] getNet]
    for {set i 1} {$i < [llength $groups]} {incr i} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone${round}_$i"]
      [$copy findITerm A] connect $in_net
      set net [odb::dbNet_create $block "[$inst getName]_clone${round}_${i}_out"]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach load [lindex $groups $i] { [lindex $load 0] disconnect; [lindex $load 0] connect $net }
      place_at_centre $copy [lindex $groups $i]
    }
    puts [format "clone: %s wire %.1f ps, %d loads in %d groups" [$inst getName] $wire [llength $loads] [llength $groups]]
    incr cloned
  }
  puts "clone: round $round, $cloned buffers cloned"
  if {$cloned == 0} { break }
  estimate_parasitics -placement
}
report_clock_latency -clocks mclk -digits 1
