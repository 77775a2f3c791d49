# ---------------------------------------------------------------------------
# cts_post.tcl  balance, constraints again and repair after the tree
# ---------------------------------------------------------------------------

global held_cells

set flow_dir [file dirname [info script]]
source $flow_dir/clock_tree.tcl

# ---------------------------------------------------------------- fanout
# The tree builder can leave a root (ring_clk's) driving up to 16 buffers,
# over Liberty's fanout limit of 8, which binds clock nets too. The loads of
# such a net are split by x into groups of at most 8, each behind a buffer
# at its centre, before the balance measures the tree.
set block [ord::get_db_block]
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set sorted {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend sorted [list $x $y [pin_name $iterm]]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set parts [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set part [lrange $sorted $first [expr {$first + $size - 1}]]
    set xs [lmap entry $part {lindex $entry 0}]
    set ys [lmap entry $part {lindex $entry 1}]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
    set pins [get_pins [lmap entry $part {lindex $entry 2}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clksplit_ \
      -location $location
  }
  incr split_nets
  utl::info FLW 235 "[$net getName]: [llength $loads] loads split over $parts buffers"
}
utl::info FLW 236 "$split_nets clock nets over a fanout of 8 split"
estimate_parasitics -placement

source $flow_dir/cts_balance.tcl

set block [ord::get_db_block]
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 232 "Held clock cell $name is gone."
    continue
  }
  $inst setPlacementStatus PLACED
}
utl::info FLW 233 "[llength $held_cells] clock cells released"

# ---------------------------------------------------------------- constraints
# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- scan inputs
# A chain head takes its scan input straight from a link pad. The tester may
# change that pin right after the falling clock edge, while the head samples
# a whole tree latency later, so the scan input branch alone gets delay
# cells. The functional link inputs keep their own timing. Hold is worst at
# the fast corner, where the cells run at about half their slow delay. Only
# pins fed from a link pad count: other scan inputs that miss hold here do
# so between the functional clocks of the test muxes, which shift never
# sees, and delay there would break functional setup.
proc from_link_pad {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match u_pad_link_data_* [$inst getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set heads {}
foreach pin [get_pins -hierarchical */SCD] {
  if {[from_link_pad [sta::sta_to_db_pin $pin]]} {
    lappend heads [pin_name [sta::sta_to_db_pin $pin]]
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach head $heads {
    set slack [get_property [get_pins $head] slack_min]
    if {$slack < 0.1} {
      add_delay $head [expr {2.2 * (0.1 - $slack)}]
      incr delayed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 231 "Scan input round $round: $delayed of [llength $heads] chain heads delayed"
  if {!$delayed} {
    break
  }
}

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set ::env(REPORT_STAGE) 4_cts
source $flow_dir/stage_report.tcl
