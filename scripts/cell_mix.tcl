set database [expr {[info exists ::env(CELL_MIX_DB)] ? $::env(CELL_MIX_DB) : "build/kaituna_tce/final.odb"}]
set slvt_max [expr {[info exists ::env(SLVT_MAX)] ? $::env(SLVT_MAX) : 0.35}]
set utilization_target 0.54

proc give_up {message} {
  puts "cell_mix: $message"
  puts "FAIL"
  exit 1
}

if {![file readable $database]} {
  give_up "cannot read $database"
}
if {[catch {read_db $database} message]} {
  give_up "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  give_up "$database holds no design"
}

# cell classes
# fillers, decaps, taps and endcaps carry no logic and are counted in neither figure
set physical_masters {^(TAPCELL|FILLER|DECAP)}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set physical_cells 0
set physical_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp $physical_masters $name] || [lsearch -exact $physical_types [$master getType]] >= 0} {
    incr physical_cells
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$cells == 0} {
  give_up "$database holds no standard cells"
}

# core of the L
# the area of a rectilinear core by the shoelace formula, less the part of every hard
# placement blockage that lies inside it, found by clipping the core to the blockage
proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($sum) / 2.0}]
}

proc clip_edge {points axis bound keep_above} {
  set result {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set current [lindex $points $index]
    set previous [lindex $points [expr {($index + $count - 1) % $count}]]
    set current_in [expr {$keep_above ? [lindex $current $axis] >= $bound : [lindex $current $axis] <= $bound}]
    set previous_in [expr {$keep_above ? [lindex $previous $axis] >= $bound : [lindex $previous $axis] <= $bound}]
    if {$current_in != $previous_in} {
      lassign $previous px py
      lassign $current cx cy
      if {$axis == 0} {
        set fraction [expr {double($bound - $px) / ($cx - $px)}]
        lappend result [list $bound [expr {$py + $fraction * ($cy - $py)}]]
      } else {
        set fraction [expr {double($bound - $py) / ($cy - $py)}]
        lappend result [list [expr {$px + $fraction * ($cx - $px)}] $bound]
      }
    }
    if {$current_in} {
      lappend result $current
    }
  }
  return $result
}

set core_points {}
set vertices [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend core_points [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
}
if {[llength $core_points] < 4} {
  give_up "$database has no core area"
}
set core_area [polygon_area $core_points]

set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set clipped $core_points
  set clipped [clip_edge $clipped 0 [ord::dbu_to_microns [$box xMin]] 1]
  set clipped [clip_edge $clipped 0 [ord::dbu_to_microns [$box xMax]] 0]
  set clipped [clip_edge $clipped 1 [ord::dbu_to_microns [$box yMin]] 1]
  set clipped [clip_edge $clipped 1 [ord::dbu_to_microns [$box yMax]] 0]
  if {[llength $clipped] >= 3} {
    set blocked_area [expr {$blocked_area + [polygon_area $clipped]}]
  }
}
set usable_area [expr {$core_area - $blocked_area}]

# report
set slvt_share [expr {double($slvt_cells) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $usable_area}]
puts "cell_mix: $database"
puts [format "cell_mix: %d standard cells, %d SLVT, share %.1f%% (limit %.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_max}]]
puts [format "cell_mix: %d fillers, decaps, taps and endcaps left out (%.1f um2)" $physical_cells $physical_area]
puts [format "cell_mix: core of the L %.1f um2, %.1f um2 of it under placement blockages" $core_area $blocked_area]
puts [format "cell_mix: utilization %.1f%% (cells %.1f um2, macros %.1f um2, starting target %.0f%%)" \
  [expr {100.0 * $utilization}] $cell_area $macro_area [expr {100.0 * $utilization_target}]]
if {$unplaced > 0} {
  puts "cell_mix: note: $unplaced standard cells are not placed yet"
}
if {$slvt_share > $slvt_max} {
  puts "cell_mix: SLVT share over the limit"
  puts "FAIL"
  exit 1
}
puts "PASS"
