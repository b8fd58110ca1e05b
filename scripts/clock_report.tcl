source flow/backend.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCK_CORNER ss]
set database [setting CLOCK_DB $build_dir/final.odb]
set spef [setting CLOCK_SPEF $build_dir/final.spef]
set max_insertion_ps [setting CLOCK_MAX_INSERTION_PS 350]
set max_skew_ps [setting CLOCK_MAX_SKEW_PS 80]
set max_offset_ps [setting CLOCK_MAX_OFFSET_PS 120]
set offset_tolerance_ps [setting CLOCK_OFFSET_TOLERANCE_PS 15]
set max_hold_share [setting CLOCK_MAX_HOLD_SHARE 0.10]
set report_dir [setting CLOCK_REPORT_DIR $build_dir/reports]
set schedule_file [setting CLOCK_SCHEDULE signoff/skew_schedule.csv]
file mkdir $report_dir

# one corner, routed parasitics
read_corners [list $corner]
read_db $database
# a placed database can be judged on estimated wires, with CLOCK_SPEF=placement
if {$spef eq "placement"} {
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_func_sdc
set block [ord::get_db_block]

set misses {}
proc check {ok text} {
  global misses
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    lappend misses $text
  }
}

# unscheduled mclk sinks
lassign [::clock_arrival::measure mclk] name pins means
if {![dict size $pins]} {
  error "clock_report: mclk reaches no register with a propagated arrival"
}
set arrivals {}
dict for {pin corners} $pins {
  lappend arrivals [list [expr {[dict get $corners $corner] * 1e12}] [sta::get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set nominal [expr {[dict get $means $corner] * 1e12}]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock_report %s: %d unscheduled mclk sinks, nominal latency %.1f ps" $corner [llength $arrivals] $nominal]
puts [format "clock_report %s: earliest %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "clock_report %s: latest %.1f ps at %s" $corner $latest $latest_pin]
# hclk arrivals, for the integration notes (no limit of their own)
lassign [::clock_arrival::measure hclk] hclk_name hclk_pins hclk_means
if {![dict size $hclk_pins]} {
  error "clock_report: hclk reaches no register with a propagated arrival"
}
set hclk_arrivals [lsort -real [lmap {pin corners} $hclk_pins {expr {[dict get $corners $corner] * 1e12}}]]
puts [format "clock_report %s: %d hclk registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps" $corner \
  [llength $hclk_arrivals] [expr {[dict get $hclk_means $corner] * 1e12}] [lindex $hclk_arrivals 0] [lindex $hclk_arrivals end]]
check [expr {$latest <= $max_insertion_ps}] [format "%s insertion delay %.1f ps, limit %s ps" $corner $latest $max_insertion_ps]
check [expr {$skew <= $max_skew_ps}] [format "%s skew among unscheduled sinks %.1f ps, limit %s ps" $corner $skew $max_skew_ps]

# scheduled sinks
set sinks [scheduled_sinks]
check [expr {[llength $sinks] == $scheduled_pin_count}] "[llength $sinks] scheduled sinks found, $scheduled_pin_count expected"
set column [expr {$corner eq "ss" ? 3 : 4}]
set table [open $report_dir/clock_$corner.tsv w]
foreach sink $sinks {
  lassign $sink group iterm
  set planned [lindex [schedule_entry $group] $column]
  set pin [sta_pin $iterm]
  set achieved [expr {[clock_arrival_ps $pin $corner] - $nominal}]
  set pin_name [sta::get_full_name $pin]
  puts $table [join [list $pin_name $group $planned [format %.1f $achieved]] \t]
  check [expr {abs($achieved) <= $max_offset_ps}] [format "%s offset of %s %.1f ps, limit %s ps" $corner $pin_name $achieved $max_offset_ps]
  check [expr {abs($achieved - $planned) <= $offset_tolerance_ps}] \
    [format "%s offset of %s %.1f ps against a plan of %s ps, tolerance %s ps" $corner $pin_name $achieved $planned $offset_tolerance_ps]
}

# hold buffers, by the names that repair_timing gives them
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
puts $table [join [list nominal_latency [format %.1f $nominal]] \t]
puts $table [join [list hold_buffers $hold_count [format %.2f $hold_area] [format %.2f $cell_area]] \t]
close $table
check [expr {$hold_share < $max_hold_share}] \
  [format "hold buffers %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit %.0f%%" \
    $hold_count $hold_area [expr {100 * $hold_share}] $cell_area [expr {100 * $max_hold_share}]]

# schedule for hand-off, once both corners are measured
set other [expr {$corner eq "ss" ? "ff" : "ss"}]
if {[file exists $report_dir/clock_$other.tsv]} {
  foreach name {ss ff} {
    set file [open $report_dir/clock_$name.tsv]
    foreach line [split [string trim [read $file]] \n] {
      set fields [split $line \t]
      dict set measured $name [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
  }
  lassign [dict get $measured ss hold_buffers] count area total
  set csv [open $schedule_file w]
  puts $csv "# generated by scripts/clock_report.tcl from $database and $spef"
  puts $csv [format "# nominal mclk latency (mean arrival at the unscheduled sinks): %s ps at SS, %s ps at FF" \
    [dict get $measured ss nominal_latency] [dict get $measured ff nominal_latency]]
  puts $csv [format "# hold buffers: %d cells, %s um2 of %s um2 of standard cells (%.2f%%)" $count $area $total [expr {100.0 * $area / $total}]]
  puts $csv "sink,reason,planned_ss_ps,planned_ff_ps,achieved_ss_ps,achieved_ff_ps"
  foreach sink $sinks {
    lassign $sink group iterm
    set pin_name [sta::get_full_name [sta_pin $iterm]]
    lassign [schedule_entry $group] group macro clock_pin planned_ss planned_ff reason
    puts $csv [join [list $pin_name "\"$reason\"" $planned_ss $planned_ff \
      [lindex [dict get $measured ss $pin_name] 2] [lindex [dict get $measured ff $pin_name] 2]] ,]
  }
  close $csv
  puts "clock_report: wrote $schedule_file"
}

if {[llength $misses]} {
  puts "clock_report $corner: [llength $misses] misses"
  exit 1
}
puts "clock_report $corner: every clock target met"
