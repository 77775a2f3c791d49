# ---------------------------------------------------------------------------
# eco_test_pins.tcl  test-mode hold needs at scan and reset pins
# ---------------------------------------------------------------------------

# Read-only, one mode and one corner per session, as sign-off times them.
# Appends "pin corner slack" lines for hold and removal misses from the
# link and reset pins to TEST_PINS_OUT. Only scan inputs and reset pins are
# listed, since delay there touches no functional path. A D pin is named
# in the log and left as it is.

set corner  $::env(TEST_PINS_CORNER)
set margin  [expr {[info exists ::env(TEST_PINS_MARGIN)] ? $::env(TEST_PINS_MARGIN) : 0.10}]

foreach lib $::env(TEST_PINS_LIBS) {
  read_liberty $lib
}
read_db $::env(TEST_PINS_ODB)
read_sdc $::env(TEST_PINS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

# On a routed chip the extraction counts: placement estimates read the
# chain heads' clock up to 0.4 ns early in run R3
if {[info exists ::env(TEST_PINS_SPEF)] && $::env(TEST_PINS_SPEF) ne ""} {
  read_spef $::env(TEST_PINS_SPEF)
} else {
  estimate_parasitics -placement
}

set ports [get_ports {link_data[*] link_ctl[*] rst_n}]
set paths [find_timing_paths -path_delay min -from $ports -slack_max $margin \
  -group_path_count 5000 -endpoint_path_count 1]

set out [open $::env(TEST_PINS_OUT) a]
set listed 0
set left 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[catch {get_property $pin lib_pin_name} lib_pin]} {
    set lib_pin ""
  }
  if {$lib_pin in {SCD RESET_B}} {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $out [format "%s %s %.3f" $name $corner $slack]
    incr listed
  } else {
    utl::warn FLW 340 [format "%s: %.3f ns at %s, not a scan or reset pin, left as it is" \
      [get_full_name $pin] $slack $corner]
    incr left
  }
}
close $out
utl::info FLW 341 "$::env(TEST_PINS_MODE) $corner: $listed scan and reset pins listed, $left other pins left"
