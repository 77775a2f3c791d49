# ---------------------------------------------------------------------------
# corner_timing.tcl  one-corner slack summary of a stage's database
# ---------------------------------------------------------------------------

# One corner per session, as sign-off times them. With both corners in one
# session the divided sample clock takes the slow latency at the fast corner
# too, and the stock reports then show misses that are not there.

set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# ---------------------------------------------------------------- summary
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
foreach value [list $setup_wns $hold_wns] {
  if {abs($value) > 1.0} {
    utl::error FLW 350 "No constrained endpoint at $corner."
  }
}
puts [format "TIMING %s %s %s parasitics: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
  [file tail $::env(TIMING_SDC)] $corner $parasitics \
  [expr {1e9 * $setup_wns}] [expr {1e9 * $setup_tns}] [expr {1e9 * $hold_wns}] [expr {1e9 * $hold_tns}]]

report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
