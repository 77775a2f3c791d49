# ---------------------------------------------------------------------------
# clock_trim.tcl  shift group skew trim on the routed chip
# ---------------------------------------------------------------------------

# The tree stage balances the groups on placement estimates, and the routed
# clock wires spread each group by another 0.3 to 0.4 ns (run R3: 0.94 to
# 1.06 ns against the 0.6 ns of the plan). Here the latencies below each
# group gate are measured on the routed extraction at the slow corner, in
# shift mode as the skew is judged, and delay cells go ahead of the highest
# tree cells whose registers all sit early. Only delay is added, so each
# group keeps its latest register as the top of its window. The delay of a
# new cell is known only after routing, within about 0.1 ns, so the flow
# runs this trim twice, and each delay stops a guard short of the top.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    utl::error FLW 360 "The clock trim needs $name."
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set input        [setting TRIM_INPUT]
set input_spef   [setting TRIM_SPEF]
set output       [setting TRIM_OUTPUT]
set report_file  [setting TRIM_REPORT]
set sdc_file     [setting TRIM_SDC]
set window       [setting TRIM_WINDOW 0.45]
set guard        [setting TRIM_GUARD 0.03]
set fill_cells   [setting FILL_CELLS]
set rcx_rules    [setting RCX_RULES $platform_dir/rcx_patterns.rules]
set_thread_count [setting TRIM_THREADS [ord::thread_count]]
set output_stem  [file rootname $output]
set report_stem  [file rootname $report_file]

foreach path [list $input $input_spef $sdc_file $rcx_rules] {
  if {![file readable $path]} {
    utl::error FLW 361 "Cannot read $path."
  }
}
source [file dirname [info script]]/clock_tree.tcl

# ---------------------------------------------------------------- design
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The window is a figure of the tree itself, so the mode's OCV derates are
# taken off, as in the clock check
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $input_spef
source [setting TRIM_ROUTE_TCL]

# Arrivals are read by pin, which needs the timing graph built first
report_worst_slack -max

# ---------------------------------------------------------------- latencies
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Latency of every register of a shift group below its gate, by database
# pin name. Falling-edge registers count from the gate's falling edge.
proc group_latencies {group} {
  set gate [get_pins u_core.u_clk_rst.u_group_gate$group.u_cell/GCLK]
  set clock [get_clocks shift_clk$group]
  set values [dict create]
  foreach edge {rise fall} {
    set start [arrival $gate $edge]
    set cells [all_registers -${edge}_clock $clock -cells -edge_triggered]
    set flops [get_cells -quiet $cells -filter "ref_name !~ RM_IHPSG13_*"]
    if {![llength $flops]} {
      continue
    }
    foreach pin [get_pins -of_objects $flops -filter "is_register_clock == 1"] {
      set end [arrival $pin rise]
      if {$start eq "" || $end eq ""} {
        utl::error FLW 362 "[get_full_name $pin] has no shift_clk$group arrival."
      }
      set iterm [sta::sta_to_db_pin $pin]
      dict set values [pin_name $iterm] [expr {$end - $start}]
    }
  }
  if {![dict size $values]} {
    utl::error FLW 363 "shift_clk$group reaches no register."
  }
  return $values
}

proc window_figures {latencies} {
  set values [dict values $latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------- tree
# Each tree cell is a node, entered by the pin that its parent net drives.
# A node whose sinks include anything but the group's registers (an SRAM
# clock pin, a forwarded clock) is never delayed as a whole. The tree
# builder's dummy loads count as no sink.
proc subtree {iterm} {
  global latencies sinks_below
  set key [pin_name $iterm]
  if {[dict exists $sinks_below $key]} {
    return [dict get $sinks_below $key]
  }
  set output [clock_cell_output [$iterm getInst]]
  set values {}
  set frozen 0
  if {$output eq "NULL"} {
    # The tree builder's dummy loads drive nothing
  } elseif {$output eq ""} {
    if {[dict exists $latencies $key]} {
      lappend values [dict get $latencies $key]
    } else {
      set frozen 1
    }
  } else {
    foreach load [input_loads $output] {
      lassign [subtree $load] child_values child_frozen
      lappend values {*}$child_values
      set frozen [expr {$frozen || $child_frozen}]
    }
  }
  dict set sinks_below $key [list $values $frozen]
  return [list $values $frozen]
}

# Delay cells, longest first, with their slow-corner delay as first guess.
# The delay that a chain adds is measured after each cell.
set trim_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
set trimmed {}
set added_cells 0
set changed_nets [dict create]

proc pin_arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [expr {max([arrival $pin rise], [arrival $pin fall])}]
}

proc delay_node {iterm low high} {
  global trim_cells added_cells changed_nets trimmed
  set inst [$iterm getInst]
  set start [pin_arrival $iterm]
  dict set changed_nets [[$iterm getNet] getName] 1
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set added 0.0
  set load [get_pins [pin_name $iterm]]
  set count 0
  while {$added < $low} {
    set cell ""
    foreach {master guess} $trim_cells {
      if {$added + $guess <= $high} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name clocktrim_ -location $location]
    set load [get_pins "[get_full_name $buffer]/A"]
    incr added_cells
    incr count
    set added [expr {[pin_arrival $iterm] - $start}]

    # A cell that overshoots the window's top gives way to a shorter one
    set shorter 0
    foreach {master guess} $trim_cells {
      if {$added <= $high} {
        break
      }
      if {$master eq $cell} {
        set shorter 1
        continue
      }
      if {$shorter} {
        [sta::sta_to_db_inst $buffer] swapMaster [[ord::get_db] findMaster $master]
        set added [expr {[pin_arrival $iterm] - $start}]
      }
    }
    if {$added > $high} {
      break
    }
  }
  dict set changed_nets [[$iterm getNet] getName] 1
  lappend trimmed [list [pin_name $iterm] $count $added $low $high]
  return $added
}

proc trim_node {iterm top bottom} {
  global window
  lassign [subtree $iterm] values frozen
  if {![llength $values]} {
    return
  }
  set low_value [tcl::mathfunc::min {*}$values]
  set high_value [tcl::mathfunc::max {*}$values]
  if {$low_value >= $bottom} {
    return
  }
  set output [clock_cell_output [$iterm getInst]]
  set need_low [expr {$bottom - $low_value}]
  set need_high [expr {$top - $high_value - $::guard}]
  if {!$frozen && $need_low <= $need_high} {
    delay_node $iterm $need_low $need_high
    return
  }
  # Below a test clock mux or OR gate lie the link, ring and sample trees,
  # whose functional insertion is budgeted on its own, so only the mux's
  # group input may take delay
  if {$output eq "" || $output eq "NULL"
      || [regexp {u_clk_rst[./]u_(link|ring|sample)_mux[./]|u_clk_rst[./]u_(sample|fwd)_or[./]} \
            [[$iterm getInst] getName]]} {
    return
  }
  foreach load [input_loads $output] {
    trim_node $load $top $bottom
  }
}

# ---------------------------------------------------------------- measure
set lines {}
set before [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set before $group [group_latencies $group]
  lassign [window_figures [dict get $before $group]] low high
  utl::info FLW 368 [format "group %d: %d registers at %.3f to %.3f ns" \
    $group [dict size [dict get $before $group]] $low $high]
}

# ---------------------------------------------------------------- edits
global_route -start_incremental
est::set_parasitics_src placement
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

for {set group 0} {$group < 4} {incr group} {
  set latencies [dict get $before $group]
  set sinks_below [dict create]
  lassign [window_figures $latencies] low high
  set bottom [expr {$high - $window}]
  set root [[[group_gate $group] findITerm GCLK] getNet]
  set count_before $added_cells
  foreach load [input_loads $root] {
    trim_node $load $high $bottom
  }
  utl::info FLW 364 [format "group %d: %.3f to %.3f ns, %d delay cells toward %.3f ns" \
    $group $low $high [expr {$added_cells - $count_before}] $bottom]
}

# New cells are legalised with every other cell held
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 365 "$added_cells delay cells at [llength $trimmed] tree pins, [dict size $changed_nets] nets routed again"

# ---------------------------------------------------------------- route
if {$added_cells > 0} {
  detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # Each antenna round routes the whole chip again. The ECO's routing pass
  # repairs antennas after its own changes, so they are only counted here.
  set antenna_nets [check_antennas]
  if {$violations > 0} {
    write_db ${output_stem}_failed.odb
    utl::error FLW 366 "The router left $violations violations, see ${report_stem}_drc.rpt."
  }
} else {
  set violations 0
  set antenna_nets 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $output

# ---------------------------------------------------------------- after
# Extraction reorders the wires, so it follows the write
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_stem.spef
file delete -force [$block getName].totCap
read_spef $output_stem.spef

lappend lines "Shift group skew trim of [$block getName], slow corner, extracted"
lappend lines "  input  $input"
lappend lines "  output $output"
lappend lines "  window $window ns, $added_cells delay cells, router violations $violations, antenna nets $antenna_nets"
lappend lines ""
lappend lines [format "  %-6s %8s %8s %8s   %8s %8s %8s" group min max skew min max skew]
set worst 0.0
for {set group 0} {$group < 4} {incr group} {
  lassign [window_figures [dict get $before $group]] low_before high_before
  lassign [window_figures [group_latencies $group]] low_after high_after
  set worst [expr {max($worst, $high_after - $low_after)}]
  lappend lines [format "  %-6d %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f" $group \
    $low_before $high_before [expr {$high_before - $low_before}] \
    $low_after $high_after [expr {$high_after - $low_after}]]
}
lappend lines "" "Delayed tree pins (pin, cells, added ns, wanted from, to)"
foreach entry $trimmed {
  lappend lines [format "  %-70s %2d %6.3f %6.3f %6.3f" {*}$entry]
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 11] \n]
utl::info FLW 367 [format "Worst shift group skew after the trim %.3f ns" $worst]
