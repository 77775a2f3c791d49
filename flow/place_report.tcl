# ---------------------------------------------------------------------------
# place_report.tcl  setup timing of the placed design, slow corner
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Sign-off derates: 5% on cells and nets, early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $::env(REPORTS)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

utl::info FLW 130 [format "Placed, slow corner, func: setup WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# ---------------------------------------------------------------- channel spill
# Cells of each column's units against the channel between the column's
# buffers, and of the coefficient units against the channel of the bank
# stack. The channels were sized for this logic after scan, trees and
# repair, so the counts show how much of that margin is left.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 131 "No macro matches $pattern."
}

set channels {}
for {set line 0} {$line < 4} {incr line} {
  set lower [macro_box "*u_line_mem$line?u_buf0?*"]
  set upper [macro_box "*u_line_mem$line?u_buf1?*"]
  set margin [expr {35 * $dbu}]
  lappend channels [list "u_fft_line$line u_line_mem$line" \
    [expr {[$lower xMin] - $margin}] [$lower yMax] [expr {[$lower xMax] + $margin}] [$upper yMin]]
}
set lower [macro_box "*u_coef_mem?u_bank0?*"]
set upper [macro_box "*u_coef_mem?u_bank2?*"]
set east  [macro_box "*u_coef_mem?u_bank1?*"]
lappend channels [list "u_precoder u_coef_mem u_link_rx" \
  [expr {[$lower xMin] - 150 * $dbu}] [$lower yMax] [expr {[$east xMax] + 35 * $dbu}] [$upper yMin]]

set unit_channel {}
foreach channel $channels {
  foreach unit [lindex $channel 0] {
    dict set unit_channel $unit [lrange $channel 1 end]
    dict set counts $unit [dict create channel 0 above 0 below 0 beside 0]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {(u_fft_line\d|u_line_mem\d|u_precoder|u_coef_mem|u_link_rx)[./]} [$inst getName] -> unit]
      || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [dict get $unit_channel $unit] x1 y1 x2 y2
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x1 || $x > $x2} {
    set place beside
  } elseif {$y > $y2} {
    set place above
  } elseif {$y < $y1} {
    set place below
  } else {
    set place channel
  }
  dict set counts $unit $place [expr {[dict get $counts $unit $place] + 1}]
}

set report $::env(REPORTS)/3_place_spill.rpt
set stream [open $report w]
dict for {unit count} $counts {
  set total [expr {[dict get $count channel] + [dict get $count above] + [dict get $count below] \
    + [dict get $count beside]}]
  if {$total == 0} {
    utl::error FLW 132 "No placed cell of $unit."
  }
  set line [format "SPILL %-14s %6d cells: channel %6d  above %6d  below %6d  beside %6d  spill %5.1f%%" \
    $unit $total [dict get $count channel] [dict get $count above] [dict get $count below] \
    [dict get $count beside] [expr {100.0 * ($total - [dict get $count channel]) / $total}]]
  puts $stream $line
  utl::info FLW 133 $line
}
close $stream
