# ---------------------------------------------------------------------------
# sram_trim.tcl  SRAM clock lead trim on the routed chip
# ---------------------------------------------------------------------------

# The tree stage taps each SRAM clock pin 1.2 ns ahead of its group's mean
# latency, but the flops that face one macro spread by up to 0.69 ns on the
# routed extraction (run R10), more than the 0.4 ns lead window. Here the
# leads are measured in func at the slow corner, as the clock check judges
# them. A macro whose latest facing flop leads by too much gets delay at its
# clock pin, and facing flops that lead by too little get delay at theirs,
# never past their shift group's limit. Only delay is added. The last round
# runs on the touched chip, and its output is the final database.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    utl::error FLW 380 "The SRAM trim needs $name."
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set input        [setting TRIM_INPUT]
set input_spef   [setting TRIM_SPEF]
set output       [setting TRIM_OUTPUT]
set report_file  [setting TRIM_REPORT]
set sdc_file     [setting TRIM_SDC]
set lead_low     [setting SRAM_LEAD_LOW 1.05]
set lead_high    [setting SRAM_LEAD_HIGH 1.35]
set guard        [setting TRIM_GUARD 0.03]
set fill_cells   [setting FILL_CELLS]
set rcx_rules    [setting RCX_RULES $platform_dir/rcx_patterns.rules]
set_thread_count [setting TRIM_THREADS [ord::thread_count]]
set output_stem  [file rootname $output]
set report_stem  [file rootname $report_file]

foreach path [list $input $input_spef $sdc_file $rcx_rules] {
  if {![file readable $path]} {
    utl::error FLW 381 "Cannot read $path."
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

# Leads are figures of the tree itself, so the OCV derates are taken off
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $input_spef
source [setting TRIM_ROUTE_TCL]
report_worst_slack -max

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ---------------------------------------------------------------- groups
# Rising-edge flops on clk. The kit's flops trigger on the rise at CLK, so
# a falling-edge flop is one that the clock reaches through an inverter.
set rising [dict create]
set cells [all_registers -rise_clock [get_clocks clk] -cells -edge_triggered]
foreach pin [get_pins -of_objects [get_cells -quiet $cells -filter "ref_name !~ RM_IHPSG13_*"] \
               -filter "is_register_clock == 1"] {
  dict set rising [pin_name [sta::sta_to_db_pin $pin]] 1
}

# Group of every clock sink, and the highest latency below its gate that a
# facing flop may take. Only rising-edge flops within 1 ns of the group's
# median count. In func the ring interface's flops take ring_clk through
# their mux (0.62 ns below gate 3 on R12), and group 2 held flops up to
# 5.36 ns below its gate where the shift check reads 3.470 ns at most. A
# flop may rise to the group's top less TRIM_GUARD. The last round, which no
# repair follows, may also take it to the group's bottom plus
# SRAM_GROUP_SKEW where that is higher.
set group_skew [setting SRAM_GROUP_SKEW 0.0]
set group_of [dict create]
set group_top [dict create]
set gate_arrival [dict create]
for {set group 0} {$group < 4} {incr group} {
  set gate [group_gate $group]
  dict set gate_arrival $group [arrival "[$gate getName]/GCLK"]
  set latencies {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict set group_of $sink $group
    if {[dict exists $rising $sink]} {
      set value [arrival $sink]
      if {$value ne ""} {
        lappend latencies [expr {$value - [dict get $gate_arrival $group]}]
      }
    }
  }
  set middle [median $latencies]
  set band {}
  foreach value $latencies {
    if {abs($value - $middle) < 1.0} {
      lappend band $value
    }
  }
  set top [tcl::mathfunc::max {*}$band]
  set bottom [tcl::mathfunc::min {*}$band]
  dict set group_top $group [expr {max($top - $guard, $bottom + $group_skew)}]
  utl::info FLW 388 [format "Group %d: %d rising flops, %.3f to %.3f ns below the gate, limit %.3f ns" \
    $group [llength $band] $bottom $top [dict get $group_top $group]]
}

# ---------------------------------------------------------------- leads
# Facing flops are those of the clock check: the first flops after the
# macro's outputs and the flops that start the paths into its inputs.
proc facing {macro} {
  set pins {}
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      lappend pins [pin_name [sta::sta_to_db_pin $clock_pin]]
    }
  }
  set inputs [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != A_CLK"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && [$pin instance] ne $macro} {
      lappend pins [pin_name [sta::sta_to_db_pin $pin]]
    }
  }
  return [lsort -unique $pins]
}

proc lead_table {} {
  global macros faces
  set table [dict create]
  foreach name $macros {
    set clock_arrival [arrival $name/A_CLK]
    set values {}
    foreach pin [dict get $faces $name] {
      set value [arrival $pin]
      if {$value ne ""} {
        lappend values [expr {$value - $clock_arrival}]
      }
    }
    dict set table $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $table
}

set macros {}
set faces [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [[sta::sta_to_db_inst $macro] getName]
  lappend macros $name
  set pins {}
  foreach pin [facing $macro] {
    if {[dict exists $rising $pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 382 "$name faces no rising-edge flop on clk."
  }
  dict set faces $name $pins
}
set before [lead_table]
set initial $before

# ---------------------------------------------------------------- give back
global_route -start_incremental
est::set_parasitics_src placement
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# A routed delay cell can overshoot its estimate, so a macro that an earlier
# round delayed may now lead too little. Its own trim cells then take
# shorter masters, as long as its latest facing flop stays under lead_high.
set shorter_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set given_back {}
set changed_nets [dict create]

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

proc give_back {name wanted allowed} {
  global shorter_cells given_back changed_nets
  set start [arrival $name/A_CLK]
  set gain 0.0
  set inst [clock_driver [db_iterm $name/A_CLK]]
  while {$inst ne "NULL" && [string match sramtrim_* [$inst getName]] && $gain < $wanted} {
    set index [lsearch $shorter_cells [[$inst getMaster] getName]]
    if {$index >= 0} {
      foreach master [lrange $shorter_cells [expr {$index + 1}] end] {
        set previous [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set trial [expr {$start - [arrival $name/A_CLK]}]
        if {$trial > $allowed} {
          $inst swapMaster [[ord::get_db] findMaster $previous]
          break
        }
        set gain $trial
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set changed_nets [[$iterm getNet] getName] 1
          }
        }
        if {$gain >= $wanted} {
          break
        }
      }
    }
    set inst [clock_driver [$inst findITerm A]]
  }
  lappend given_back [list $name/A_CLK $gain $wanted $allowed]
}

foreach name $macros {
  lassign [dict get $before $name] low high
  if {$low < $lead_low && $high < $lead_high} {
    give_back $name [expr {$lead_low - $low}] [expr {$lead_high - $high}]
  }
}
if {[llength $given_back]} {
  set before [lead_table]
}

# ---------------------------------------------------------------- plan
# A macro whose facing flops spread by no more than the clock check's
# window (lead_low to lead_high and the 0.05 ns kept at each end) is
# delayed so that their leads sit in the middle of the window, one whose
# flops spread wider until its latest facing flop leads by lead_high. A
# plan under 0.05 ns is dropped, because the chain's first buf_4 alone
# gives about 0.12 ns and pushes the macro's earliest flops down by as
# much, unless the latest flop leads by more than SRAM_LEAD_TOP, which
# flop delays cannot cure.
set lead_top [setting SRAM_LEAD_TOP 1.39]
set macro_delay [dict create]
foreach name $macros {
  lassign [dict get $before $name] low high
  if {$high - $low <= $lead_high - $lead_low + 0.1} {
    set delay [expr {($high + $low - $lead_high - $lead_low) / 2.0}]
  } else {
    set delay [expr {$high - $lead_high}]
  }
  if {$high > $lead_top} {
    set delay [expr {max($delay, $high - $lead_high)}]
  } elseif {$delay <= 0.05} {
    set delay 0.0
  }
  dict set macro_delay $name [expr {max(0.0, $delay)}]
}

# ---------------------------------------------------------------- edits

# Each chain ends in a buffer at its loads, for the clock slew, and grows
# delay cells ahead of it, longest first, measuring what it adds
set trim_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
set added_cells 0
set trimmed {}

proc delay_pins {pins low high last_cell} {
  global trim_cells added_cells changed_nets trimmed dbu
  set first [lindex $pins 0]
  set start [arrival $first]
  set xs {}
  set ys {}
  foreach pin $pins {
    set iterm [db_iterm $pin]
    dict set changed_nets [[$iterm getNet] getName] 1
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set location [list [mean $xs] [mean $ys]]
  set loads {}
  foreach pin $pins {
    lappend loads [get_pins $pin]
  }
  set buffer [insert_buffer -buffer_cell $last_cell -load_pins $loads \
    -buffer_name sramtrim_ -location $location]
  incr added_cells
  set count 1
  set load [get_pins "[get_full_name $buffer]/A"]
  set added [expr {[arrival $first] - $start}]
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
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name sramtrim_ -location $location]
    set load [get_pins "[get_full_name $buffer]/A"]
    incr added_cells
    incr count
    set added [expr {[arrival $first] - $start}]

    # A cell that overshoots the room gives way to a shorter one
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
        set added [expr {[arrival $first] - $start}]
      }
    }
    if {$added > $high} {
      break
    }
  }
  lappend trimmed [list $first [llength $pins] $count $added $low $high]
}

# Macros first. The chain stops between plan - overshoot and plan -
# overshoot + 0.1 ns on the estimate. R11's routed chains came out up to
# 0.1 ns longer than estimated, but R12's came within 0.03 ns, and aiming
# 0.1 ns short there left seven macros within 0.023 ns of the top of the
# clock check's window.
set overshoot [setting SRAM_DELAY_OVERSHOOT 0.03]
set macro_cells 0
set macro_start [dict create]
foreach name $macros {
  dict set macro_start $name [arrival $name/A_CLK]
  set delay [dict get $macro_delay $name]
  if {$delay > 0.0} {
    set count_before $added_cells
    set aim [expr {max(0.0, $delay - $overshoot)}]
    delay_pins [list $name/A_CLK] $aim [expr {$aim + 0.1}] sg13g2_buf_4
    incr macro_cells [expr {$added_cells - $count_before}]
  }
}
set macro_estimate [dict create]
foreach name $macros {
  dict set macro_estimate $name [expr {[arrival $name/A_CLK] - [dict get $macro_start $name]}]
}

# ---------------------------------------------------------------- facing flops
# Each facing flop needs enough delay to lead every macro that it faces by
# lead_low, and may take no more than keeps it under lead_high for each and
# under its group's limit. The leads are measured after the macro edits,
# because a chain adds what its cells give and not its plan. In R12's first
# round two macros planned for less than 0.1 ns took 0.124 and 0.126 ns,
# the delay of the first buf_4.
set need [dict create]
set room [dict create]
foreach name $macros {
  set clock_arrival [arrival $name/A_CLK]
  foreach pin [dict get $faces $name] {
    set value [arrival $pin]
    set lead [expr {$value - $clock_arrival}]
    set group [expr {[dict exists $group_of $pin] ? [dict get $group_of $pin] : ""}]
    set limit [expr {$lead_high - $lead}]
    if {$group ne ""} {
      set latency [expr {$value - [dict get $gate_arrival $group]}]
      set limit [expr {min($limit, [dict get $group_top $group] - $latency)}]
    }
    set wanted [expr {$lead_low - $lead}]
    dict set need $pin [expr {[dict exists $need $pin] ? max([dict get $need $pin], $wanted) : $wanted}]
    dict set room $pin [expr {[dict exists $room $pin] ? min([dict get $room $pin], $limit) : $limit}]
  }
}

# Flops that need delay, gathered by clock net into clusters of at most
# eight whose needs all fit under the cluster's least room
set by_net [dict create]
set short 0
set unmet {}
dict for {pin wanted} $need {
  if {$wanted <= 0.0} {
    continue
  }
  if {[dict get $room $pin] < $wanted} {
    incr short
    lappend unmet [list $pin $wanted [dict get $room $pin]]
  }
  set net [[db_iterm $pin] getNet]
  dict lappend by_net [$net getName] [list $pin $wanted [dict get $room $pin]]
}
set clusters {}
dict for {net entries} $by_net {
  set cluster {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry pin wanted limit
    if {[llength $cluster]} {
      set least [tcl::mathfunc::min {*}[lmap item $cluster {lindex $item 2}]]
      if {[llength $cluster] >= 8 || $wanted > min($least, $limit)} {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $entry
  }
  if {[llength $cluster]} {
    lappend clusters $cluster
  }
}

# A need below a buffer's own delay is left, since the buffer would take
# the flops past their room
set skipped 0
foreach cluster $clusters {
  set low [tcl::mathfunc::max {*}[lmap item $cluster {lindex $item 1}]]
  set high [tcl::mathfunc::min {*}[lmap item $cluster {lindex $item 2}]]
  if {$high < 0.12} {
    incr skipped [llength $cluster]
    foreach item $cluster {
      if {[lindex $item 2] >= [lindex $item 1]} {
        lappend unmet $item
      }
    }
    continue
  }
  delay_pins [lmap item $cluster {lindex $item 0}] [expr {min($low, $high)}] $high sg13g2_buf_2
}
utl::info FLW 383 [format "%d macro cells, %d flop clusters, %d delay cells in all; %d flops short of room, %d left" \
  $macro_cells [llength $clusters] $added_cells $short $skipped]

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
utl::info FLW 384 "$added_cells delay cells, [dict size $changed_nets] nets routed again"

# ---------------------------------------------------------------- route
# The new clock wires can break the antenna rule. A round after the touch
# stage is the last to route, so the trim repairs them itself, and the
# diodes' load is in the extraction below.
set antenna_max [setting TRIM_ANTENNA_ROUNDS 3]
set violations 0
set antenna_nets 0
set antenna_rounds 0
if {$added_cells > 0} {
  detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file ${report_stem}_antennas.rpt]
  while {$antenna_nets > 0 && $violations == 0 && $antenna_rounds < $antenna_max} {
    incr antenna_rounds
    repair_antennas
    detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file ${report_stem}_antennas.rpt]
  }
  if {$violations > 0} {
    write_db ${output_stem}_failed.odb
    utl::error FLW 385 "The router left $violations violations, see ${report_stem}_drc.rpt."
  }
  if {$antenna_nets > 0} {
    utl::warn FLW 387 "$antenna_nets nets still break the antenna rule after $antenna_rounds repair rounds."
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $output

# ---------------------------------------------------------------- after
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_stem.spef
file delete -force [$block getName].totCap
read_spef $output_stem.spef
set after [lead_table]

set lines {}
lappend lines "SRAM clock lead trim of [$block getName], func, slow corner, extracted"
lappend lines "  input  $input"
lappend lines "  output $output"
lappend lines [format "  window %.2f to %.2f ns, %d delay cells, router violations %d, antenna nets %d after %d repair rounds" \
  $lead_low $lead_high $added_cells $violations $antenna_nets $antenna_rounds]
lappend lines ""
lappend lines [format "  %-34s %6s %8s %8s   %8s %8s" macro flops "min" "max" "min" "max"]
set worst_low 1e9
set worst_high -1e9
foreach name $macros {
  lassign [dict get $initial $name] low_before high_before
  lassign [dict get $after $name] low_after high_after
  set worst_low [expr {min($worst_low, $low_after)}]
  set worst_high [expr {max($worst_high, $high_after)}]
  lappend lines [format "  %-34s %6d %8.3f %8.3f   %8.3f %8.3f" $name [llength [dict get $faces $name]] \
    $low_before $high_before $low_after $high_after]
}
lappend lines "" "Macro clock delay, planned, estimated and routed (ns)"
foreach name $macros {
  lappend lines [format "  %-34s %8.3f %8.3f %8.3f" $name [dict get $macro_delay $name] \
    [dict get $macro_estimate $name] [expr {[arrival $name/A_CLK] - [dict get $macro_start $name]}]]
}
lappend lines "" "Macro clock delay given back (pin, ns, wanted, allowed)"
foreach entry $given_back {
  lappend lines [format "  %-64s %6.3f %6.3f %6.3f" {*}$entry]
}
lappend lines "" "Flops short of room or left, by need (pin, need ns, room ns)"
foreach entry [lsort -real -decreasing -index 1 $unmet] {
  lappend lines [format "  %-64s %6.3f %6.3f" {*}$entry]
}
lappend lines "" "Delayed pins (first pin, pins, cells, added ns, wanted from, to)"
foreach entry $trimmed {
  lappend lines [format "  %-64s %2d %2d %6.3f %6.3f %6.3f" {*}$entry]
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 [expr {6 + [llength $macros]}]] \n]
utl::info FLW 386 [format "SRAM lead after the trim %.3f to %.3f ns" $worst_low $worst_high]
