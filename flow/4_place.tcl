source flow/config.tcl
set_thread_count $threads

read_db $build_dir/3_pdn.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# constraints
# a warning while the SDC is read means a constraint matched nothing, which stops the flow
utl::redirectStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "place: constraints/func.sdc does not read cleanly"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density -skip_io
report_design_area

# scan chains
# each chain takes registers of one clock tree, in a serpentine order through the placement
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *u_mclk_mux* [$inst getName]]} {
      set source mclk
    } elseif {[string match *u_hclk_mux* [$inst getName]]} {
      set source hclk
    } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master_name]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set source [clock_source [$input getNet]]
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

set domain_flops [dict create mclk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan: [$inst getName] is on neither clock tree"
  }
  dict lappend domain_flops $source $inst
}

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch {flops first_chain chains} {
  global block
  set order [serpentine $flops 20.0]
  set count [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set index [expr {$first_chain + $chain}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst [lrange $order $start $end] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port connect $previous
    odb::dbNet_destroy $tied
    lappend lengths [expr {$end - $start + 1}]
  }
  return $lengths
}

set hclk_chains 1
set mclk_lengths [stitch [dict get $domain_flops mclk] 0 [expr {$scan_chains - $hclk_chains}]]
set hclk_lengths [stitch [dict get $domain_flops hclk] [expr {$scan_chains - $hclk_chains}] $hclk_chains]
puts "scan: mclk chains $mclk_lengths"
puts "scan: hclk chains $hclk_lengths"

# unconstrained endpoints stop the flow, once every scan input is stitched
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "place: check_setup reports unclocked or unconstrained timing"
}


# legal placement before repair, which is as far as CI goes
detailed_placement
check_placement
write_db $build_dir/4_1_global.odb
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  exit
}

# repair at the slow corner
estimate_parasitics -placement
repair_design
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_place.odb
