source flow/backend.tcl
set_thread_count [dict get $stage_threads swaps]
read_corners {tt ff}
read_db $build_dir/7_route.odb
set block [ord::get_db_block]

# hold in the shift mode, proposed register swaps
# in shift, scan_clk drives the hclk and mclk trees together, and the descriptor queue's hclk
# registers launch into the walker's mclk copy of the descriptor (u_tile_walker.d) about 50 ps
# behind their clock; those paths missed hold at TT and FF in sign-off after routing (run 37: 87 of
# 88 misses at FF). This session proposes, for each such miss, the launching register's twin one
# flavour slower, the same scan cell on the same footprint; 8_swaps.tcl then keeps a proposal only
# where the func mode's timing allows it
# the swaps of the func mode (8_swaps.txt) are applied first, on the parasitics that 8_swaps.tcl
# extracted from the same routed database
set swaps [open $build_dir/8_swaps.txt]
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name old_name new_name
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $new_name]
}
close $swaps

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc constraints/shift.sdc
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "shift swaps: constraints/shift.sdc does not read cleanly"
}
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so with scan_en held
# as the shift mode holds it every register behind a clock gate has no clock here, and its hold is
# not timed (on the run 38 route: no miss at FF with scan_en held, 94 with it free); sign-off times
# those registers, so scan_en is left free in this session
unset_case_analysis [get_ports scan_en]
foreach corner {tt ff} {
  read_spef -corner $corner $build_dir/8_swaps.spef
}

proc scene_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
proc shift_figures {} {
  return [dict create hold_tt [scene_slack tt min] hold_ff [scene_slack ff min] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] hold_misses [sta::endpoint_violation_count min]]
}
proc shift_line {label} {
  set f [shift_figures]
  puts [format "shift swaps %s: hold wns %.1f ps at TT, %.1f ps at FF, tns %.1f ps, %d misses" $label \
    [dict get $f hold_tt] [dict get $f hold_ff] [dict get $f hold_tns] [dict get $f hold_misses]]
}
shift_line "route"

# each round swaps at once the launching register of every missing path at TT and FF (up to eight
# paths an endpoint, since each bit of the walker's copy is fed from the four queue entries) one
# flavour slower, and keeps the round where it raises the total negative hold slack of the shift
# mode and leaves its worst hold slack at TT and FF and its count of misses no worse; one register
# at a time took about 20 s a swap and was too slow for the 376 registers of the 94 misses
set proposed [dict create]
for {set round 1} {$round <= 4} {incr round} {
  if {[dict get [shift_figures] hold_tns] >= 0.0} {
    break
  }
  set names {}
  foreach corner {ff tt} {
    foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -group_path_count 2000 \
                        -endpoint_path_count 8 -slack_max 0] {
      set pin [get_full_name [get_property $path_end startpoint]]
      set sta_inst [sta::find_instance [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$sta_inst ne "NULL" && $sta_inst ne ""} {
        set name [[sta::sta_to_db_inst $sta_inst] getName]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
  }
  set batch {}
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(SDFH.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt]} {
      continue
    }
    set twin [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    lappend batch [list $inst $master $twin]
  }
  if {[llength $batch] == 0} {
    break
  }
  set a [shift_figures]
  foreach entry $batch {
    lassign $entry inst master twin
    $inst swapMaster $twin
  }
  set b [shift_figures]
  set keep [expr {[dict get $b hold_tns] > [dict get $a hold_tns] && [dict get $b hold_tt] >= [dict get $a hold_tt]
                  && [dict get $b hold_ff] >= [dict get $a hold_ff] && [dict get $b hold_misses] <= [dict get $a hold_misses]}]
  foreach entry $batch {
    lassign $entry inst master twin
    if {!$keep} {
      $inst swapMaster $master
    } elseif {[dict exists $proposed [$inst getName]]} {
      # a register proposed twice (LVT, then RVT) keeps its first old master and its last new one
      dict set proposed [$inst getName] [list [lindex [dict get $proposed [$inst getName]] 0] [$twin getName]]
    } else {
      dict set proposed [$inst getName] [list [$master getName] [$twin getName]]
    }
  }
  puts [format "shift swaps: round %d, %d launching registers one flavour slower: hold %.1f to %.1f ps at FF, %.1f to %.1f ps at TT, tns %.1f to %.1f, %d to %d misses, %s" \
    $round [llength $batch] [dict get $a hold_ff] [dict get $b hold_ff] [dict get $a hold_tt] [dict get $b hold_tt] \
    [dict get $a hold_tns] [dict get $b hold_tns] [dict get $a hold_misses] [dict get $b hold_misses] \
    [expr {$keep ? "proposed" : "undone"}]]
  if {!$keep} {
    break
  }
}
puts "shift swaps: [dict size $proposed] registers proposed"
shift_line "proposed"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set out [open $build_dir/8_shift_swaps.txt w]
dict for {name masters} $proposed {
  puts $out [list $name {*}$masters]
}
close $out
