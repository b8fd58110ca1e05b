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

# the final stage runs this session twice: first (SWAPS_PASS=func) for the func mode's own swaps,
# then, once flow/8_shift_swaps.tcl has proposed swaps for hold in the shift mode, (SWAPS_PASS=shift)
# to keep the proposals where the func mode allows them
set pass [expr {[info exists ::env(SWAPS_PASS)] ? $::env(SWAPS_PASS) : "func"}]
if {$pass ni {func shift}} {
  error "swaps: SWAPS_PASS is $pass, not func or shift"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# register swaps
# every scan flop is on the dont-use list, so that no repair can put a plain flop in its place, and
# the repair above therefore swaps no register. A register at the end of a missing path may take
# the twin of its own master in another threshold voltage, the same scan cell on the same footprint
# (SDFHx1 at SS: clock to QN 43.5 / 53.1 / 70.9 ps and setup 21.4 / 25.8 / 36.5 ps in SLVT / LVT /
# RVT at the smallest load and slew): for setup the launching or capturing register takes SLVT
# (run 37: -4.2 ps left on a path launched by an LVT flop; run 38: -1.7 ps on a path captured by an
# LVT flop), and for hold at FF the launching or capturing register takes the next slower flavour
# (run 38: 24 hold misses at FF after routing, worst -20.5 ps, on D and SI pins of flops whose
# data path is a wire or one gate). Each swap is timed at both corners and stays only where it
# makes the misses that it aims at better and every other figure no worse; the rules are in
# try_register_swap
proc scene_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
proc swap_figures {} {
  return [dict create \
    setup [scene_slack ss max] setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_ss [scene_slack ss min] hold [scene_slack ff min] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    hold_misses [sta::endpoint_violation_count min]]
}

# the register instance of a path's start or end pin; odb escapes the brackets of a name that STA
# gives plain, so the instance is mapped, not looked up
proc register_of {pin} {
  set sta_inst [sta::find_instance [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst $sta_inst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst getName]
}

# the twin of a register's master one flavour faster (setup) or slower (hold), or ""
proc register_twin {name aim} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set next [dict get [expr {$aim eq "setup" ? {R L L SL SL {}} : {SL L L R R {}}}] $vt]
  if {$next eq ""} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}$next]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# a setup swap must raise the total negative setup slack and leave the worst setup slack at SS, the
# worst hold slack at SS and at FF and the count of hold misses no worse; a hold swap must raise the
# total negative hold slack and leave the worst hold slack at SS and at FF and the count of hold
# misses no worse, and the worst setup slack at SS no worse where it misses and not below zero where
# it meets
proc try_register_swap {name twin aim} {
  set inst [[ord::get_db_block] findInst $name]
  set old [$inst getMaster]
  set a [swap_figures]
  $inst swapMaster $twin
  set b [swap_figures]
  set no_worse [expr {[dict get $b hold] >= [dict get $a hold] && [dict get $b hold_ss] >= min(0.0, [dict get $a hold_ss])
                      && [dict get $b hold_misses] <= [dict get $a hold_misses]}]
  if {$aim eq "setup"} {
    set keep [expr {$no_worse && [dict get $b setup_tns] > [dict get $a setup_tns] && [dict get $b setup] >= [dict get $a setup]}]
  } else {
    set keep [expr {$no_worse && [dict get $b hold_tns] > [dict get $a hold_tns]
                    && [dict get $b setup] >= min(0.0, [dict get $a setup]) && [dict get $b setup_tns] >= [dict get $a setup_tns]}]
  }
  if {!$keep} {
    $inst swapMaster $old
  }
  puts [format "swaps: %s %s to %s: setup %.1f to %.1f ps (TNS %.1f to %.1f) at SS, hold %.1f to %.1f ps at FF (TNS %.1f to %.1f, %d to %d misses), %.1f to %.1f ps at SS, %s" \
        $aim $name [$twin getName] [dict get $a setup] [dict get $b setup] [dict get $a setup_tns] [dict get $b setup_tns] \
        [dict get $a hold] [dict get $b hold] [dict get $a hold_tns] [dict get $b hold_tns] \
        [dict get $a hold_misses] [dict get $b hold_misses] [dict get $a hold_ss] [dict get $b hold_ss] \
        [expr {$keep ? "kept" : "undone"}]]
  return $keep
}

# registers of the missing paths, launching ones first, then capturing ones, worst path first; a
# register is tried once for each aim and flavour
proc swap_registers {aim corner limit} {
  set min_max [expr {$aim eq "setup" ? "max" : "min"}]
  set kept 0
  set tried {}
  while {[scene_slack $corner $min_max] < 0.0 && [llength $tried] < $limit} {
    # the names are taken before any other timing query, which would free the path ends
    set starts {}
    set ends {}
    foreach path_end [find_timing_paths -path_delay $min_max -scenes [sta::find_scene $corner] -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      lappend starts [get_full_name [get_property $path_end startpoint]]
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set candidate ""
    foreach pin [concat $starts $ends] {
      set name [register_of $pin]
      if {$name eq ""} {
        continue
      }
      set twin [register_twin $name $aim]
      if {$twin eq "" || [list $name [$twin getName]] in $tried} {
        continue
      }
      set candidate $name
      break
    }
    if {$candidate eq ""} {
      break
    }
    lappend tried [list $candidate [$twin getName]]
    incr kept [try_register_swap $candidate $twin $aim]
  }
  puts "swaps: $kept of [llength $tried] registers swapped for $aim"
}

if {$pass eq "func"} {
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
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -sequence vt_swap -max_passes 4 -max_iterations $eco_iterations \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  report_corners "swaps"

  swap_registers setup ss 200
  report_corners "swaps with setup registers"
  swap_registers hold ff 150
  report_corners "swaps with hold registers"
} else {
  # the func pass's parasitics and swaps
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_swaps.spef
  }
  set swaps [open $build_dir/8_swaps.txt]
  foreach line [split [string trim [read $swaps]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old_name new_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $new_name]
  }
  close $swaps
  report_corners "func swaps"
  # the proposals are tried together, and kept only where the func mode's worst setup slack at SS
  # stays no worse where it misses and not below zero where it meets, its total negative setup
  # slack no worse, and its hold at SS and FF no worse
  set proposals [open $build_dir/8_shift_swaps.txt]
  set batch {}
  foreach line [split [string trim [read $proposals]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
      error "swaps: the shift proposal for $name does not match the database"
    }
    lappend batch [list $inst [$inst getMaster] [[ord::get_db] findMaster $new_name]]
  }
  close $proposals
  if {[llength $batch] > 0} {
    set a [swap_figures]
    foreach entry $batch {
      lassign $entry inst old new
      $inst swapMaster $new
    }
    set b [swap_figures]
    set keep [expr {[dict get $b hold] >= [dict get $a hold] && [dict get $b hold_ss] >= min(0.0, [dict get $a hold_ss])
                    && [dict get $b hold_misses] <= [dict get $a hold_misses]
                    && [dict get $b setup] >= min(0.0, [dict get $a setup]) && [dict get $b setup_tns] >= [dict get $a setup_tns]}]
    if {!$keep} {
      foreach entry $batch {
        lassign $entry inst old new
        $inst swapMaster $old
      }
    }
    puts [format "swaps: %d shift proposals: setup %.1f to %.1f ps (TNS %.1f to %.1f) at SS, hold %.1f to %.1f ps at FF (%d to %d misses), %.1f to %.1f ps at SS, %s" \
          [llength $batch] [dict get $a setup] [dict get $b setup] [dict get $a setup_tns] [dict get $b setup_tns] \
          [dict get $a hold] [dict get $b hold] [dict get $a hold_misses] [dict get $b hold_misses] \
          [dict get $a hold_ss] [dict get $b hold_ss] [expr {$keep ? "kept" : "undone"}]]
  }
  report_corners "swaps with shift registers"
}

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
