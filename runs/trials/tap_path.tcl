# trial script, not part of the flow: the clock path from the root to each SRAM clock pin in TAP_PINS,
# one driver a line, with the arrival at SS (TAP_DB, TAP_SPEF: a SPEF file or "placement")
source flow/backend.tcl
read_corners {ss}
read_db $::env(TAP_DB)
if {$::env(TAP_SPEF) eq "placement"} {
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  read_spef $::env(TAP_SPEF)
}
set ::clock_tree_built 1
read_func_sdc
set block [ord::get_db_block]
foreach target $::env(TAP_PINS) {
  set pin [sta::find_pin $target]
  puts "tap: $target [format %.1f [clock_arrival_ps $pin ss]] ps"
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  for {set level 0} {$level < 30} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { puts "tap:   no net on [$iterm getName]"; break }
    set driver ""
    foreach it [$net getITerms] {
      if {[[$it getMTerm] getIoType] eq "OUTPUT"} { set driver $it }
    }
    if {$driver eq ""} { puts "tap:   net [$net getName] has no cell driver"; break }
    set inst [$driver getInst]
    set dpin [sta_pin $driver]
    puts [format "tap:   %-55s %-22s out %.1f ps, net %s, %d pins" [$inst getName] [[$inst getMaster] getName] [clock_arrival_ps $dpin ss] [$net getName] [llength [$net getITerms]]]
    set inputs {}
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getIoType] ne "INPUT"} continue
      set n [$it getNet]
      if {$n eq "NULL" || $n eq ""} continue
      if {[$n getSigType] eq "CLOCK"} { lappend inputs $it }
    }
    if {![llength $inputs]} break
    set iterm [lindex $inputs 0]
  }
}
