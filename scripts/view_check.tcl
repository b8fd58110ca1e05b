# the checks run on one thread, whatever the flow uses
set ::env(THREADS) 1
source flow/backend.tcl

set check $::env(VIEW_CHECK)
lassign [split $check _] kind variant
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set netlist [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$views_dir/$design.v"}]

set failures 0
proc verdict {name ok detail} {
  global check failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

proc give_up {name detail} {
  verdict $name 0 $detail
  finish
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the messages of a command, and any error that it raised
proc captured {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::redirectStringEnd]
  if {$failed} {
    append log "\nerror: $message"
  }
  return [string trim $log]
}

proc warnings {log} {
  return [regexp -all -inline -line {^.*(?:WARNING|ERROR|error:).*$} $log]
}

proc first_lines {text count} {
  return [join [lrange [split $text \n] 0 [expr {$count - 1}]] " | "]
}

proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

# ports of the netlist, one entry a bit, with their directions
proc netlist_ports {file} {
  set ports [dict create]
  set channel [open $file]
  set started 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      set started 1
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$started && [string trim $line] ne ""} {
      break
    }
  }
  close $channel
  return $ports
}

# a view's ports against the netlist's, by name and direction
proc check_ports {expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set faults {}
  foreach {label names} [list missing $missing "not in the netlist" $extra "other direction" $turned] {
    if {[llength $names]} {
      lappend faults "[llength $names] $label ([join [lrange [lsort -dictionary $names] 0 4] ", "][expr {[llength $names] > 5 ? ", ..." : ""}])"
    }
  }
  verdict ports [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[dict size $found] port bits match the netlist by name and direction"}]
}

proc load_netlist {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs netlist design
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  if {![file readable $netlist]} {
    give_up link "cannot read $netlist"
  }
  return [captured {
    read_verilog $netlist
    link_design $design
  }]
}

if {$kind ne "netlist" && $kind ne "sdc"} {
  if {![file readable $netlist]} {
    give_up ports "cannot read the netlist $netlist"
  }
  set expected [netlist_ports $netlist]
  if {[dict size $expected] == 0} {
    give_up ports "no ports found in $netlist"
  }
}

switch $kind {
  lef {
    # abstract in a fresh session on the kit's technology LEF
    set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/$design.lef"}]
    if {![file readable $lef]} {
      give_up read "cannot read $lef"
    }
    read_lef -tech $tech_lef
    set log [captured {read_lef -library $lef}]
    set messages [warnings $log]
    verdict read [expr {[llength $messages] == 0}] \
      [expr {[llength $messages] ? [join [lrange $messages 0 2] " | "] : "$lef read without a warning"}]

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      give_up macro "$lef has no macro $design"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    verdict macro [expr {[$master getType] eq "BLOCK"}] [format "%s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

    set found [dict create]
    set supplies {}
    set bare {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
          }
        }
        lappend supplies [list [$mterm getName] [string tolower [$mterm getSigType]] $shapes [join [lsort -unique $layers] " and "]]
        continue
      }
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
      if {[llength [$mterm getMPins]] == 0} {
        lappend bare [$mterm getName]
      }
    }
    check_ports $expected $found
    verdict "pin shapes" [expr {[llength $bare] == 0}] \
      [expr {[llength $bare] ? "[llength $bare] pins without a shape ([join [lrange $bare 0 4] ", "])" : "every signal pin has a shape"}]
    set supply_names [lsort [lmap supply $supplies {lrange $supply 0 1}]]
    verdict supplies [expr {[lsearch $supply_names "$supply_net power"] >= 0 && [lsearch $supply_names "$ground_net ground"] >= 0}] \
      [expr {[llength $supplies] ? [join [lmap supply $supplies {format "%s %s, %d shapes on %s" {*}$supply}] "; "] : "no supply pins"}]

    # the notch is the top-right quarter of the outline and belongs to the memory-side fabric router
    set notch_x [expr {[$master getWidth] / 2}]
    set notch_y [expr {[$master getHeight] / 2}]
    set inside {}
    set boxes [lmap box [$master getObstructions] {list OBS $box}]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$mterm getName] $box]
        }
      }
    }
    foreach entry $boxes {
      lassign $entry owner box
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend inside "$owner [[$box getTechLayer] getName]"
      }
    }
    set inside [lsort -unique $inside]
    verdict notch [expr {[llength $inside] == 0}] \
      [expr {[llength $inside] ? "[counted [llength $inside] shape] in the notch above x = [ord::dbu_to_microns $notch_x] and y = [ord::dbu_to_microns $notch_y] um ([join [lrange $inside 0 4] ", "])" : "[llength $boxes] shapes, none in the notch"}]
  }

  liberty {
    # timing model in a fresh session, held to the kit's library of the same corner
    set corner $variant
    set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views_dir/${design}_$corner.lib"}]
    if {![file readable $liberty]} {
      give_up read "cannot read $liberty"
    }
    set log [captured {read_liberty $liberty}]
    set messages [warnings $log]
    verdict read [expr {[llength $messages] == 0}] \
      [expr {[llength $messages] ? [join [lrange $messages 0 2] " | "] : "$liberty read without a warning"}]

    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL" || $library eq ""} {
      give_up cell "$liberty has no library ${design}_$corner"
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
      give_up cell "library ${design}_$corner has no cell $design"
    }
    verdict cell 1 "cell $design in library ${design}_$corner"

    set found [dict create]
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      set name [get_property $pin name]
      set port [$cell find_liberty_port $name]
      if {[$port is_bus] || [$port is_bundle]} {
        continue
      }
      set direction [get_property $pin direction]
      dict set found $name [expr {$direction eq "bidirect" ? "inout" : $direction}]
    }
    check_ports $expected $found

    # the operating point must be that of the corner's own cell library, so that no view mixes corners
    set kit_library [lindex [dict get $corner_libs $corner] 0]
    set kit_channel [open $kit_library]
    if {[string match *.gz $kit_library]} {
      zlib push gunzip $kit_channel
    }
    set kit_text [read $kit_channel 20000]
    close $kit_channel
    set text [read_text $liberty]
    set point {}
    set matched 1
    foreach key {nom_voltage nom_temperature} {
      regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit_text -> kit_value
      if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] || $value != $kit_value} {
        set matched 0
      }
      lappend point "$key [expr {[info exists value] ? $value : "missing"}] (kit $kit_value)"
      unset -nocomplain value
    }
    verdict corner $matched [join $point ", "]

    set supplies {}
    set powered 1
    foreach {net type level} [list $supply_net primary_power [expr {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] ? $voltage : "none"}] \
        $ground_net primary_ground 0] {
      set mapped [regexp [string map [list NET $net] {voltage_map\s*\(\s*NET\s*,\s*([0-9.]+)\s*\)}] $text -> map_level]
      set typed [regexp [string map [list NET $net TYPE $type] {pg_pin\s*\(\s*"?NET"?\s*\)\s*\{[^\}]*pg_type\s*:\s*TYPE\s*;}] $text]
      if {!$mapped || !$typed || $map_level != $level} {
        set powered 0
      }
      lappend supplies "$net [expr {$typed ? $type : "no pg_pin"}], [expr {$mapped ? "$map_level V" : "no voltage_map"}]"
    }
    verdict supplies $powered [join $supplies "; "]

    # arcs by pin, read from the text, because OpenSTA's arc sets of a clock tree path have no from pin
    set pin ""
    set related ""
    set arcs {}
    foreach line [split $text \n] {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set related ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $pin ne ""} {
        lappend arcs [list $type $related $pin]
      }
    }
    set faults {}
    set summary {}
    foreach clock {mclk hclk} {
      set counts {}
      foreach type {setup_rising hold_rising rising_edge} {
        set count 0
        foreach arc $arcs {
          if {[lindex $arc 0] eq $type && [lindex $arc 1] eq $clock} {
            incr count
          }
        }
        if {$count == 0} {
          lappend faults "no $type arc from $clock"
        }
        lappend counts $count
      }
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[lsearch -exact $arcs [list $type "" $clock]] < 0} {
          lappend faults "no $type on $clock"
        }
      }
      lappend summary "$clock [join $counts /]"
    }
    set timed [lsort -unique [lmap arc $arcs {lindex $arc 2}]]
    set untimed {}
    foreach name [dict keys $found] {
      if {$name ni $timed} {
        lappend untimed $name
      }
    }
    set untimed [lsort -dictionary $untimed]
    verdict arcs [expr {[llength $faults] == 0}] \
      "[expr {[llength $faults] ? "[join $faults ", "]; " : "clock tree paths on both clocks, "}]setup, hold and clock-to-output arcs [join $summary ", "]; [counted [llength $untimed] "port bit"] without an arc ([join [lrange $untimed 0 5] ", "][expr {[llength $untimed] > 6 ? ", ..." : ""}])"
  }

  netlist {
    # netlist linked against the kit's and the macros' LEF and Liberty
    set log [load_netlist]
    set messages [warnings $log]
    # fillers and taps have no Liberty view in the kit
    set physical_masters {^(TAPCELL|FILLER|DECAP)}
    set messages [lsearch -all -inline -not -regexp $messages {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)}]
    verdict link [expr {[llength $messages] == 0}] \
      [expr {[llength $messages] ? [join [lrange $messages 0 2] " | "] : "$netlist linked without a warning"}]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
      finish
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set unmodelled {}
    set physical 0
    dict for {master count} $masters {
      if {[regexp $physical_masters $master]} {
        incr physical $count
      } elseif {[sta::find_liberty_cell $master] eq "NULL" || [sta::find_liberty_cell $master] eq ""} {
        lappend unmodelled "$master ($count)"
      }
    }
    set instances [tcl::mathop::+ {*}[dict values $masters]]
    verdict cells [expr {[llength $unmodelled] == 0}] \
      [expr {[llength $unmodelled] ? "[llength $unmodelled] masters without Liberty: [join [lrange $unmodelled 0 4] ", "]" : "$instances instances of [dict size $masters] masters, every one with LEF and [expr {$physical ? "all but $physical fillers and taps with Liberty" : "Liberty"}]"}]
  }

  spef {
    # parasitics read onto the linked netlist
    set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/$design.spef"}]
    if {![file readable $spef]} {
      give_up read "cannot read $spef"
    }
    set log [load_netlist]
    if {[ord::get_db_block] eq "NULL" || [regexp {ERROR|error:} $log]} {
      give_up read "the netlist does not link: [first_lines $log 2]"
    }
    set log [captured {read_spef $spef}]
    set messages [warnings $log]
    verdict read [expr {[llength $messages] == 0}] \
      [expr {[llength $messages] ? "[counted [llength $messages] message]: [join [lrange $messages 0 2] " | "]" : "$spef read on the linked netlist without a warning"}]
    # a driver without a load (an unread input, a spare tie cell, a clock load cell) has no wire to annotate
    set report [captured {report_parasitic_annotation -report_unannotated}]
    set block [ord::get_db_block]
    set loaded {}
    set unloaded 0
    set partial 0
    set section ""
    foreach line [split $report \n] {
      if {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
        set section partial
      } elseif {[regexp {Found \d+ unannotated} $line]} {
        set section none
      } elseif {$section eq "none" && [regexp {^\s+(\S+)\s*$} $line -> driver]} {
        # a name that odb does not know counts as loaded, so that it is shown rather than passed
        set net unknown
        if {[regexp {^(.*)/([^/]+)$} $driver -> inst pin]} {
          set found [$block findInst $inst]
          if {$found ne "NULL" && [$found findITerm $pin] ne "NULL"} {
            set net [[$found findITerm $pin] getNet]
          }
        } elseif {[$block findBTerm $driver] ne "NULL"} {
          set net [[$block findBTerm $driver] getNet]
        }
        if {$net eq "unknown" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
          lappend loaded $driver
        } else {
          incr unloaded
        }
      }
    }
    verdict annotation [expr {[llength $loaded] == 0 && $partial == 0}] \
      "[counted [llength $loaded] "driver"] with loads and no parasitics[expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] ", "])" : ""}], $partial partly annotated, $unloaded without a load left out"
  }

  sdc {
    # resolved constraints of one mode
    set mode $variant
    set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views_dir/${design}_$mode.sdc"}]
    if {![file readable $sdc]} {
      give_up plain "cannot read $sdc"
    }

    # the file is run in an interpreter that knows only SDC commands, so a procedure, a variable,
    # a loop or a source stops it
    set sdc_commands {
      current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
      set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay set_output_delay
      set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_delay set_min_delay
      set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
      set_sense set_ideal_network
    }
    set object_commands {get_ports get_pins get_cells get_clocks get_lib_cells list}
    set sandbox [interp create -safe]
    foreach command [$sandbox eval {info commands}] {
      $sandbox hide $command
    }
    set ::sdc_pins {}
    set ::sdc_cells {}
    set ::sdc_count 0
    foreach command $sdc_commands {
      interp alias $sandbox $command {} apply {{args} {incr ::sdc_count; return ""}}
    }
    foreach command $object_commands {
      interp alias $sandbox $command {} apply {{command args} {
        if {$command eq "get_pins"} {
          lappend ::sdc_pins {*}[lindex $args end]
        }
        if {$command eq "get_cells"} {
          lappend ::sdc_cells {*}[lindex $args end]
        }
        return "$command [join $args]"
      }} $command
    }
    set plain 1
    set detail ""
    set number 0
    set start 1
    set pending ""
    foreach line [split [read_text $sdc] \n] {
      incr number
      append pending $line \n
      if {![info complete $pending]} {
        continue
      }
      if {[catch {$sandbox eval $pending} message]} {
        set plain 0
        set detail "line $start, [string range [regsub -all {\\?\n\s*} [string trim $pending] " "] 0 80]: $message"
        break
      }
      set pending ""
      set start [expr {$number + 1}]
    }
    if {$plain && [string trim $pending] ne ""} {
      set plain 0
      set detail "line $start, a command that never ends"
    }
    interp delete $sandbox
    verdict plain $plain [expr {$plain ? "$::sdc_count SDC commands, no procedure, variable, loop or source" : $detail}]
    if {!$plain} {
      finish
    }

    set log [load_netlist]
    if {[ord::get_db_block] eq "NULL" || [regexp {ERROR|error:} $log]} {
      give_up read "the netlist does not link: [first_lines $log 2]"
    }
    set log [captured {read_sdc $sdc}]
    set messages [warnings $log]
    verdict read [expr {[llength $messages] == 0}] \
      [expr {[llength $messages] ? "[counted [llength $messages] message]: [join [lrange $messages 0 2] " | "]" : "read on the linked netlist without a warning"}]

    set inner {}
    foreach name [lsort -unique $::sdc_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || ![[$pin instance] is_leaf]} {
        lappend inner $name
      }
    }
    # a named cell must be a leaf instance of the flat netlist, such as a synchronizer flop
    set modules {}
    foreach name [lsort -unique $::sdc_cells] {
      set instance [sta::find_instance $name]
      if {$instance eq "NULL" || $instance eq "" || ![$instance is_leaf]} {
        lappend modules $name
      }
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set problems {}
    if {[llength $inner]} {
      lappend problems "[llength $inner] pins that are not leaf pins: [join [lrange $inner 0 2] ", "]"
    }
    if {[llength $modules]} {
      lappend problems "[llength $modules] cells that are not leaf cells: [join [lrange $modules 0 2] ", "]"
    }
    verdict objects [expr {[llength $problems] == 0 && [llength $clocks] > 0}] \
      [expr {[llength $problems] ? [join $problems "; "] : "clocks [join $clocks ", "], [counted [llength [lsort -unique $::sdc_pins]] "leaf pin"], [counted [llength [lsort -unique $::sdc_cells]] "leaf cell"], the rest ports"}]
  }

  default {
    give_up check "unknown check $check"
  }
}

finish
