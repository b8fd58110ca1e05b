source flow/config.tcl
set_thread_count $threads

# fast and typical corner libraries, found by the slow corner's names
set corner_libs [dict create ss $slow_libs]
foreach {corner tag} {ff _FF_ tt _TT_} {
  set libs {}
  foreach lib $slow_libs {
    set name [string map [list _SS_ $tag] [file tail $lib]]
    set found [lindex [glob -nocomplain $lib_dir/$name $platform_dir/lib/NLDM/$name $platform_dir/lib/NLDM/$name.gz] 0]
    if {$found eq ""} {
      error "backend: no $corner corner library for $name"
    }
    lappend libs $found
  }
  dict set corner_libs $corner $libs
}
set fast_libs [dict get $corner_libs ff]

# the SRAM views are typical only and serve both corners, with the derate that the SDC puts on them
proc read_corners {corners} {
  global corner_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# routing and extraction
set clock_layer M5
set clock_layers M4-M7
set rcx_rules $platform_dir/rcx_patterns.rules
# decap cells placed after routing can break spacing to the wires, so the rows are filled with plain fillers
set fill_masters {}
foreach vt $vts {
  set tag [dict get $vt_suffix $vt]
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

proc set_parasitic_estimates {} {
  global platform_dir clock_layer min_layer max_layer clock_layers
  source $platform_dir/setRC.tcl
  # the platform estimates clock wires at 51 ohm/um; the tree stage estimates them on M5 at 19 ohm/um,
  # and from the global route on the stages route clock nets on $groute_clock_layers (flow/config.tcl)
  set_wire_rc -clock -layer $clock_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
}

# functional constraints, with the port budgets taken at the tree's mean arrival once it is built
# scan_en stays held low here as in sign-off's func mode: with it free, hold repair met 18,307 scan
# input endpoints on this tree and ran out of buffers (runs/08_clock_tree.rst)
proc read_func_sdc {} {
  utl::redirectStringBegin
  read_sdc constraints/func.sdc
  set messages [utl::redirectStringEnd]
  puts $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "backend: constraints/func.sdc does not read cleanly"
  }
}

# scheduled clock sinks
# group, macro, clock pin, offset at SS and at FF in ps (negative is early), reason
set clock_schedule {
  {stage_read  fakeregfile_128x64 rclk -90 -72 "staging read into the alignment window"}
  {stage_write fakeregfile_128x64 wclk -60 -48 "input hold of the R data written from registers"}
  {meta_tag    fakeram7_256x34    clk  -90 -72 "tag read into the hit compare"}
  {meta_data   fakeram_256x64     clk  -90 -72 "line read into the code select"}
  {merge       fakeram7_64x256    clk  -90 -72 "merge read into the packer and the edge merge"}
}
set scheduled_pin_count 28

# {group iterm} for every scheduled pin, found by macro master
proc scheduled_sinks {} {
  global clock_schedule
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach entry $clock_schedule {
      lassign $entry group macro pin
      if {$master eq $macro} {
        lappend sinks [list $group [$inst findITerm $pin]]
      }
    }
  }
  return [lsort -index 0 $sinks]
}

proc schedule_entry {group} {
  global clock_schedule
  return [lsearch -inline -index 0 $clock_schedule $group]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::find_pin [iterm_name $iterm]]
}

# the rising clock arrival at a pin in ps, midway between early and late, for one corner
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "backend: no clock arrives at [sta::get_full_name $pin] in corner $corner"
}

# mean arrival at the unscheduled mclk registers in ps
proc nominal_latency_ps {corner} {
  lassign [::clock_arrival::measure mclk] name pins means
  if {![dict exists $means $corner]} {
    error "backend: mclk has no propagated arrival in corner $corner"
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

# timing summary at both corners
proc report_corners {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}
