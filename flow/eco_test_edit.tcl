# ---------------------------------------------------------------------------
# eco_test_edit.tcl  delay cells ahead of test-mode hold pins
# ---------------------------------------------------------------------------

# Sourced by the clock tree stage and the ECO inside their edits. Each pin
# that eco_test_pins.tcl listed gets a chain of delay cells ahead of it,
# enough for the worst of its corners. A delay cell gave 0.60 to 0.68 ns at
# the slow corner and about 0.24 ns at the fast one in run R3, so a chain is
# counted with a little less than that and rather overshoots. The paths
# have over 20 ns of setup room in shift and capture, and in func they are
# either false (scan inputs) or bounded by the reset's 11.322 ns (the rst_n
# branch of the reset gates).

set test_margin [expr {[info exists ::env(TEST_PINS_SETTLE)] ? $::env(TEST_PINS_SETTLE) : 0.15}]
set test_cell   sg13g2_dlygate4sd3_1
set test_cells_max 24
set test_delay  {slow_1p08V_125C 0.55 fast_1p32V_m40C 0.22}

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

# ---------------------------------------------------------------- reset branch
# A reset pin takes its delay on the rst_n branch of the gate where rst_n
# meets other logic (the soft-reset gate, the test-mode bypass mux), so
# that functional resets such as the soft reset into the falling-edge
# synchronizer keep their half-cycle recovery time. The tree stage sources
# this file inside a procedure, so the memo is global by name.
set block [ord::get_db_block]
set ::reset_memo [dict create]

proc reaches_reset {net depth} {
  global reset_memo
  if {$net eq "NULL" || $depth > 12} {
    return 0
  }
  set name [$net getName]
  if {[dict exists $reset_memo $name]} {
    return [dict get $reset_memo $name]
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match u_pad_rst_n* [$inst getName]]} {
      set result 1
    } elseif {[$inst findITerm CLK] eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [reaches_reset [$iterm getNet] [expr {$depth + 1}]]} {
          set result 1
          break
        }
      }
    }
  }
  dict set reset_memo $name $result
  return $result
}

proc reset_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {[string match u_pad_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
      return $iterm
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
      continue
    }
    set branches {}
    foreach input $inputs {
      if {[reaches_reset [$input getNet] 0]} {
        lappend branches $input
      }
    }
    return [expr {[llength $branches] == 1 ? [lindex $branches 0] : $iterm}]
  }
}

set targets [dict create]
dict for {pin cells} $needs {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 345 "No cell for the test pin $pin."
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    set iterm [reset_branch $iterm]
  }
  set target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $targets $target] || [dict get $targets $target] < $cells} {
    dict set targets $target $cells
  }
  if {$target ne $pin} {
    utl::info FLW 347 "$pin: delayed at $target"
  }
}

# ---------------------------------------------------------------- delay cells
set test_cells 0
dict for {pin cells} $targets {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The ECO holds every cell on a clock net, flops included
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set load [get_pins $pin]
  for {set index 0} {$index < $cells} {incr index} {
    set cell [insert_buffer -buffer_cell $test_cell -load_pins $load \
      -buffer_name testhold_ -location $location]
    set load [get_pins "[get_full_name $cell]/A"]
    incr test_cells
  }
  $inst setDoNotTouch $held
  utl::info FLW 343 "$pin: $cells delay cells"
}
utl::info FLW 344 "[dict size $targets] test-mode pins, $test_cells delay cells"
