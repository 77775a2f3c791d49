# ---------------------------------------------------------------------------
# eco_test_edit.tcl  delay cells ahead of test-mode hold pins
# ---------------------------------------------------------------------------

# Sourced by the ECO inside its tracked edit. Each pin that eco_test_pins.tcl
# listed gets a chain of delay cells right ahead of it, enough for the worst
# of its corners. The delays are the cell's least at each corner with a
# light load, so that a chain rather overshoots. The paths have over 20 ns
# of setup room in shift and capture, and in func they are either false
# (scan inputs) or bounded by the reset's 11.322 ns (reset pins).

set test_margin [expr {[info exists ::env(TEST_PINS_SETTLE)] ? $::env(TEST_PINS_SETTLE) : 0.15}]
set test_cell   sg13g2_dlygate4sd3_1
set test_cells_max 24
set test_delay  {slow_1p08V_125C 0.60 fast_1p32V_m40C 0.30}

set needs [dict create]
set handle [open $::env(TEST_PINS_LIST)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Pin names hold escaped brackets, so the line is not read as a list
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> pin corner slack]
      || ![dict exists $test_delay $corner]} {
    utl::error FLW 342 "Cannot read the test pin line '$line'."
  }
  set cells [expr {int(ceil(($test_margin - $slack) / [dict get $test_delay $corner]))}]
  # A miss beyond the tree's whole latency means an unbuilt tree or an
  # untimed pin, which delay cells must not cover
  if {$cells > $test_cells_max} {
    utl::error FLW 346 "$pin needs $cells delay cells at $corner ($slack ns), more than $test_cells_max."
  }
  if {![dict exists $needs $pin] || [dict get $needs $pin] < $cells} {
    dict set needs $pin $cells
  }
}
close $handle

set test_cells 0
dict for {pin cells} $needs {
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 345 "No cell for the test pin $pin."
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The ECO holds every cell on a clock net, flops included
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set load $pin
  for {set index 0} {$index < $cells} {incr index} {
    set cell [insert_buffer -buffer_cell $test_cell -load_pins [get_pins $load] \
      -buffer_name testhold_ -location $location]
    set load "[get_full_name $cell]/A"
    incr test_cells
  }
  $inst setDoNotTouch $held
  utl::info FLW 343 "$pin: $cells delay cells"
}
utl::info FLW 344 "[dict size $needs] test-mode pins, $test_cells delay cells"
