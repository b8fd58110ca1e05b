source flow/backend.tcl
set_thread_count [dict get $stage_threads final]
read_corners {ss ff}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_func_sdc
set_parasitic_estimates
# clock nets on the global route's layers (flow/config.tcl)
set_routing_layers -signal $min_layer-$max_layer -clock $groute_clock_layers
set_dont_use $dont_use
set report_dir $build_dir/reports
set block [ord::get_db_block]

# net names
# a net named like an instance, or like a port that it does not carry, makes the netlist and the SPEF
# ambiguous: earlier versions of the clock tree stage named their pad and tap nets after the buffers,
# and restitching a chain leaves its old scan_out net behind under the port's name
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "${name}_out"
    incr renamed
  }
}
puts "final names: $renamed nets renamed apart from instances and ports"

proc extract {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# routed timing, read only to decide on the ECO
# extraction rewrites the wire of every net and drops the router's patches, after which the detailed
# router rerouted every net of the die (run 24), so the routed database is extracted in a session of
# its own and only its SPEF is read here
# the full ECO then keeps the extracted parasitics of the unchanged nets and estimates each net that
# it changes from its placement; without a source set it judged those nets with wire-load models
# (EST-0027, run 23)
if {$final_eco eq "1"} {
  # the copy carries the net names given above, so that the SPEF matches this session
  write_db $build_dir/8_named.odb
  exec openroad -no_init -exit -threads [dict get $stage_threads extract] flow/8_extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_named.spef
  }
  report_corners "route"
  est::set_parasitics_src placement
}

# ECO on the routed database
# hold and setup misses that extraction shows are repaired in place, the single tie cells that
# synthesis leaves (one TIEHI drove 573 pins across the die, slew 79.5 ns in run 17) are split into
# one near each load, and buffers that drive nothing (left on the old scan_out nets by restitching and
# on side paths by repair) are removed; only the nets whose pins changed lose their wires and are
# routed again
set hold_slack 0
set setup_slack 0
if {$final_eco eq "1"} {
  set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  set hold_slack [expr {min($hold_slack, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]])}]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

# the most pins that one tie cell drives
proc tie_loads {} {
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set most [expr {max($most, [llength [$net getITerms]] - 1)}]
      }
    }
  }
  return $most
}

# a buffer whose output reaches no pin and no port; removing one can leave its driver so, hence the loop
proc remove_dangling_buffers {touched_var} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} continue
      set dangling 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          set dangling 1
        }
      }
      if {$dangling} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} break
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        } else {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  return $removed
}

# the reroute stops after a set number of iterations, and the markers that remain go to the routing check
# detailed_route on a routed block can stop with DRT-1231 on a pin whose net kept its wire; that
# net loses its wire and the router runs again, up to five times
proc eco_route {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::eco_route_iterations -verbose 1} message]} {
      return
    }
    # the error carries only its code, and the pin stands in the router's own line of the stage log
    set pins {}
    set log_file $::build_dir/logs/8_final.log
    if {[string match *DRT-1231* $message] && [file exists $log_file]} {
      set log [open $log_file]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $log]]
      close $log
    }
    if {$round == 6 || [llength $pins] == 0} {
      error $message
    }
    # one round of the run 30 ECO named three pins, so every pin in the log is taken at once rather
    # than one a round
    foreach {-> inst_name pin} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $inst_name, which is not in the database"
      }
      puts "eco: DRT-1231 on $inst_name/$pin, its nets rerouted"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}

if {$final_eco eq "1"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  puts "eco: worst tie fanout [tie_loads] before"

  set touched [dict create]
  puts "eco: [remove_dangling_buffers touched] buffers that drove nothing removed"
  # the repair replaces every tie cell even where each drives one pin (624 new cells in run 24)
  if {[tie_loads] > 1} {
    foreach {cell port} [concat $tie_high $tie_low] {
      repair_tie_fanout -separation 1 [get_lib_pins */$cell/$port]
    }
  }
  puts "eco: worst tie fanout [tie_loads] after"
  # long nets that global routing detoured leave slew and capacitance misses (runs/13_global_route.rst)
  # the scan enables of the split clock gates and flops are constant under case analysis, and repair
  # did not see them (242 of 596 slew pins in run 30), so the case analysis is lifted for repair
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0 -max_passes 4 -max_iterations $eco_iterations
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -max_iterations $eco_iterations
  }
  # unchanged cells stay where they are, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch detailed_placement message]} {
    puts "eco: legalization with the unchanged cells locked failed ($message), run again with them free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # nets left with no pin (the single tie cells' nets, if the repair kept them) go with their wires
  set emptied 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr emptied
    }
  }

  # rerouted nets
  # the repair runs before the incremental global route is opened, since with it open the changed
  # nets' estimates went to the global router and stopped on GRT-0703; the router then learns of each
  # touched net from one of its pins, disconnected and connected again
  global_route -start_incremental
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # a net that the repair created before the router was opened is unknown to the router, which then
    # gave it no guides (396 nets in the ECO trial of run 26), so it is made again with the router open
    if {[llength [$net getGuides]] == 0 && [$net getWire] eq "NULL"} {
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      set type [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
      }
      foreach bterm $bterms {
        $bterm disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach iterm $iterms {
        $iterm connect $net
      }
      foreach bterm $bterms {
        $bterm connect $net
      }
      incr rerouted
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch [lindex $keep 0]
      $net setDoNotTouch [lindex $keep 1]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets rerouted, $emptied nets without pins removed"
  global_route -end_incremental

  # a net without guides is skipped by the detailed router and stays open without a marker, and the
  # incremental global route gave none to the nets of buffers inserted before it was opened unless a
  # timing repair had run first in the session
  set unguided {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] nets to reroute have no guides, such as [lrange $unguided 0 4]"
  }

  eco_route $report_dir/8_eco_drc.rpt
  puts "eco: [drt::detailed_route_num_drvs] violations after rerouting"
}

# threshold-voltage swap on the routed database
# the three threshold voltages of one cell share its layout, so a swap needs no new placement or
# wiring; the ECO above adds and moves cells, and its reroute did not converge (run 24)
if {$final_eco eq "vt"} {
  exec openroad -no_init -exit -threads [dict get $stage_threads swaps] flow/8_swaps.tcl >@ stdout 2>@ stderr
  # hold in the shift mode: register swaps proposed in that mode, then kept where the func mode allows
  exec openroad -no_init -exit -threads [dict get $stage_threads swaps] flow/8_shift_swaps.tcl >@ stdout 2>@ stderr
  exec env SWAPS_PASS=shift openroad -no_init -exit -threads [dict get $stage_threads swaps] flow/8_swaps.tcl >@ stdout 2>@ stderr
  set swaps [open $build_dir/8_swaps.txt]
  set swapped 0
  foreach line [split [string trim [read $swaps]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $new_name]
    if {[$old getName] ne $old_name || $new eq "NULL"} {
      error "eco: $name is [$old getName], not $old_name, or $new_name is missing"
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name would change from $old_name to $new_name, which has another size"
    }
    $inst swapMaster $new
    incr swapped
  }
  close $swaps
  puts "eco: $swapped cells swapped to another threshold voltage"
}

# filler
filler_placement $fill_masters
global_connect

# supply pins of the tap buffers
# global_connect skips dont_touch instances, and the clock tree stage marks its tap buffers so, which
# left their supply pins on no net (signoff grid check, run 17); odb refuses to connect a pin of a
# dont_touch instance, so the mark is lifted for the connection
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet [expr {$type eq "POWER" ? $supply_net : $ground_net}]]
      $inst setDoNotTouch $keep
      incr tied
    }
  }
}
puts "final supplies: $tied supply pins tied to their nets"
check_placement

# final database, before extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract $build_dir/final.spef

# reports
report_corners "final"
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

# power grid
# the platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the 0.401 ohm
# a square of M7 (1.0025e-2 kohm/um at the 40 nm minimum width), as sign-off does
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.0e-10

# SRAM loads
# behind the clock gates the SRAM clock pins get a default activity of 0.92e9 transitions a second,
# while in the throughput workload each of them toggles twice every mclk cycle
# set_pdnsim_inst_power adds to the Liberty power of the instance rather than replacing it, so each SRAM
# is given only the 1.5 mW that it draws at full rate on top of its Liberty power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set_power_activity -pins [get_pins "[$inst getName]/*clk"] -activity 2 -duty 0.5 -clock mclk
  set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner ss
}
report_power -scene ss -digits 4

# sources
# sign-off feeds each net only at its pin shapes on the top layer, so the M8 pins are left out and each
# M9 pin is given to the solver as a column of square sources, at the typical supply of the drop limit
file mkdir $report_dir
set_pdnsim_net_voltage -net $supply_net -voltage $ir_supply
foreach net [list $supply_net $ground_net] {
  set volts [expr {$net eq $supply_net ? $ir_supply : 0}]
  set source_file $report_dir/8_ir_$net.vsrc
  set sources [open $source_file w]
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set size [ord::dbu_to_microns [$box getDX]]
        set top [ord::dbu_to_microns [$box yMax]]
        for {set y [expr {[ord::dbu_to_microns [$box yMin]] + $size / 2}]} {$y < $top} {set y [expr {$y + $size}]} {
          puts $sources [format "%.4f,%.4f,%.4f,%s" $x $y $size $volts]
        }
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -corner ss -vsrc $source_file
}
