# report, no verdict: hold, setup and mclk register arrivals of a tree database (TREE_DB), first on the
# placement estimates of the tree stage and then after a global route with the stage's layer
# adjustments and no repair, to see how far the tree stage's estimate is from the global route
source flow/backend.tcl
set_thread_count 4
read_corners {ss ff}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
set block [ord::get_db_block]
set regs {}
set sched [dict create]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match SDF* $m] || [string match DFF* $m]} {
    set it [$inst findITerm CLK]
    if {$it ne "NULL" && [$it getNet] ne "NULL"} { lappend regs [sta_pin $it] }
  }
}
proc stats {label} {
  global regs
  foreach corner {ss ff} {
    set vals {}
    foreach p $regs { if {![catch {set a [clock_arrival_ps $p $corner]}]} { lappend vals $a } }
    set vals [lsort -real $vals]
    set n [llength $vals]
    set mean [expr {[tcl::mathop::+ {*}$vals] / $n}]
    puts [format "%s %s: %d registers, clock arrival min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps" $label $corner $n \
      [lindex $vals 0] [lindex $vals [expr {$n/100}]] $mean [lindex $vals [expr {$n*99/100}]] [lindex $vals end]]
  }
  foreach corner {ss ff} {
    set c 0; set c30 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -corner $corner -slack_max 30] {
      incr c30
      if {[get_property $path slack] < 0} { incr c }
    }
    puts "$label $corner: $c hold endpoints below 0 ps, $c30 below 30 ps"
  }
}
estimate_parasitics -placement
report_corners "placement estimate"
stats placement
groute_layer_adjustments
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_corners "global route"
stats groute
