# tree trial analysis of run 32, not part of the flow: mclk register arrivals at SS and FF of a tree
# database (TREE_DB) on placement estimates and after a global route, the stages of the latest arrival,
# and the hold endpoints below 0 ps at FF; run from the project's root:
#   TREE_DB=build/kaituna_tce/5_1_tree.odb [CLOCK_LAYERS=M6-M7] openroad -no_init -exit runs/trials/tree_stats.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {ss ff}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
set block [ord::get_db_block]
proc arr {iterm {corner ss}} { return [clock_arrival_ps [sta_pin $iterm] $corner] }
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return NULL
}
set root_of [dict create]
proc root_of_net {net} {
  global root_of
  set name [$net getName]
  if {[dict exists $root_of $name]} { return [dict get $root_of $name] }
  set d [driver_of $net]
  if {$d eq "NULL"} { set r port } else {
    set inst [$d getInst]
    if {[regexp {u_([mh]clk)_mux} [$inst getName] -> c]} { set r $c } else {
      set in ""
      foreach i [$inst getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL" && [[$i getMTerm] getName] in {A CLK}} { set in $i } }
      if {$in eq ""} { set r other } else { set r [root_of_net [$in getNet]] }
    }
  }
  dict set root_of $name $r
  return $r
}
set regs {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match SDF* $m] || [string match DFF* $m]} {
    set it [$inst findITerm CLK]
    if {$it ne "NULL" && [$it getNet] ne "NULL" && [root_of_net [$it getNet]] eq "mclk"} { lappend regs $it }
  }
}
puts "mclk registers: [llength $regs]"
proc stats {label} {
  global regs
  foreach corner {ss ff} {
    set vals {}
    foreach it $regs { lappend vals [list [arr $it $corner] $it] }
    set vals [lsort -real -index 0 $vals]
    set n [llength $vals]
    set sum 0.0; set over 0
    foreach v $vals { set sum [expr {$sum + [lindex $v 0]}]; if {[lindex $v 0] > 350.0} { incr over } }
    puts [format "%s %s: min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps, %d over 350 ps" $label $corner \
      [lindex $vals 0 0] [lindex $vals [expr {$n/100}] 0] [expr {$sum/$n}] [lindex $vals [expr {$n*99/100}] 0] [lindex $vals end 0] $over]
    if {$corner eq "ss"} { set worst [lindex $vals end 1] }
  }
  set c 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -corner ff -slack_max 0] { incr c }
  puts "$label: $c hold endpoints below 0 ps at FF"
  puts "$label: [report_wns -digits 1] setup"
  set it $worst
  while {1} {
    set net [$it getNet]
    set d [driver_of $net]
    if {$d eq "NULL"} { break }
    set inst [$d getInst]
    set in ""
    foreach i [$inst getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL" && [[$i getMTerm] getName] in {A CLK}} { set in $i } }
    set nl [expr {[llength [$net getITerms]] - 1}]
    set wire [expr {[arr $it] - [arr $d]}]
    if {$in eq ""} { puts [format "  %-44s %-22s out %.1f wire %.1f loads %d" [$inst getName] [[$inst getMaster] getName] [arr $d] $wire $nl]; break }
    lassign [$inst getLocation] x y
    puts [format "  %-44s %-22s at (%.0f,%.0f) cell %.1f out %.1f wire %.1f loads %d" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[arr $d] - [arr $in]}] [arr $d] $wire $nl]
    set it $in
  }
}
estimate_parasitics -placement
stats placement
groute_layer_adjustments
# CLOCK_LAYERS, where given, replaces the clock nets' layer range of the flow (M4-M7) for this global route
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_routing_layers -signal $min_layer-$max_layer -clock $::env(CLOCK_LAYERS)
  puts "clock layers $::env(CLOCK_LAYERS)"
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
stats groute
