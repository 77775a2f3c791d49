# ---------------------------------------------------------------------------
# clock_report.tcl  group skew, SRAM lead, link insertion, hold cells
# ---------------------------------------------------------------------------

# Runs in a session that holds the design, its constraints and parasitics.
# Latencies are late, at the worst loaded corner (the slow one). The shift
# view holds test_mode high, so that every register hangs on its group
# clock through the test muxes, with clk in place of the shift clocks.

set block  [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
set half   [expr {[get_property [get_clocks clk] period] / 2.0}]

proc report_line {report text} {
  puts $report $text
  utl::info FLW 220 $text
}

proc summary {values} {
  return [format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [spread $values]]
}

# ---------------------------------------------------------------- groups
# In the functional view the test muxes' registers run on their own clocks
set mux_sinks [dict create]
foreach name {link ring sample} {
  set mux [$block findInst u_core.u_clk_rst.u_${name}_mux.u_cell]
  foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
    dict set mux_sinks $sink 1
  }
}

foreach view {func shift} {
  set_case_analysis [expr {$view eq "shift" ? 1 : 0}] [get_ports test_mode]
  report_line $report "Group latency, $view view (ns): group registers min mean max spread"
  for {set group 0} {$group < 4} {incr group} {
    set values {}
    foreach sink [clock_sinks [[[group_gate $group] findITerm GCLK] getNet]] {
      set inst [[db_iterm $sink] getInst]
      if {[[$inst getMaster] getType] eq "BLOCK" || [is_clock_gate $inst]} {
        continue
      }
      if {$view eq "func" && [dict exists $mux_sinks $sink]} {
        continue
      }
      lappend values [clock_latency $sink $half]
    }
    report_line $report [format "  %s group %d %s" $view $group [summary $values]]
  }
  unset_case_analysis [get_ports test_mode]
}

# ---------------------------------------------------------------- SRAMs
set_case_analysis 0 [get_ports test_mode]
report_line $report "SRAM clock lead (ns): macro facing-mean pin lead pin-slew"
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set facing {}
  foreach flop [facing_flops $inst] {
    lappend facing [clock_latency $flop $half]
  }
  set pin "[$inst getName]/A_CLK"
  set arrival [clock_latency $pin $half]
  set slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
  report_line $report [format "  %-40s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [mean $facing] \
    $arrival [expr {[mean $facing] - $arrival}] $slew]
}

# ---------------------------------------------------------------- link
set mux [$block findInst u_core.u_clk_rst.u_link_mux.u_cell]
set link_half [expr {[get_property [get_clocks link_clk] period] / 2.0}]
set values {}
foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
  lappend values [clock_latency $sink $link_half]
}
set output [clock_latency "[$mux getName]/X" $link_half]
set input  [clock_latency "[$mux getName]/A0" $link_half]
report_line $report [format "link_clk insertion from the port (ns): %s" [summary $values]]
report_line $report [format "link_clk insertion below the mux output (ns): max %.3f mean %.3f" \
  [expr {[tcl::mathfunc::max {*}$values] - $output}] [expr {[mean $values] - $output}]]
report_line $report [format "link_clk insertion below the mux input (ns): max %.3f mean %.3f" \
  [expr {[tcl::mathfunc::max {*}$values] - $input}] [expr {[mean $values] - $input}]]
unset_case_analysis [get_ports test_mode]

# ---------------------------------------------------------------- cells
# Hold repair names its buffers hold*, the balance step its cells clkbal_*
set logic_area 0.0
set hold_area  0.0
set clock_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match clkbal_* [$inst getName]]} {
    set clock_area [expr {$clock_area + $area}]
  }
}
report_line $report [format "Standard-cell area %.0f um2, hold cells %d with %.0f um2 (%.2f%%),\
  clock balance cells %.0f um2" $logic_area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $logic_area}] $clock_area]
close $report
