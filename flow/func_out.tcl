# ---------------------------------------------------------------------------
# func_out.tcl  func setup at the output bus pins, under the func constraints
# ---------------------------------------------------------------------------

# Each scan chain ends on an output bus pin through a scan output
# multiplexer ahead of the pad's driver (flow/scan_stitch.tcl). The flow
# constraints leave test_mode free, so at these pins every other stage times
# the chain's path through the multiplexer's scan input against the
# forwarded clock, a path that no mode of sign-off times that way, and their
# setup repair never sees the functional path through the multiplexer's
# other input. Sign-off judges that path in func.
#
# This stage times every output port under the func constraints at the slow
# corner (capacitance times 1.12, as sign-off scales it), on its input's
# extraction, and names the eight chain pins with their slack. On the worst
# path to each output pin whose slack is under the bar, the data driver with
# the largest slew gets a strong buffer beside it, which takes every load of
# its net and the antenna diodes with them. Only the new cells are placed;
# every other cell is locked. The changed nets are routed, antenna rules are
# checked and repaired, and the output is extracted apart and timed again.
# The stage stops (FLW-0449) if any output pin is then under the bar, if a
# pin that was not mended lost more than FUNC_OUT_KEEP of slack, or if the
# worst func setup slack of the whole chip is under the bar. Every edit is
# named in the log (FLW-0441 to FLW-0445).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    utl::error FLW 440 "The func output stage needs $name."
  }
  return $default
}

set input         [setting FUNC_OUT_INPUT]
set output        [setting FUNC_OUT_OUTPUT]
set sdc_file      [setting FUNC_SDC]
set rcx_rules     [setting RCX_RULES]
set fill_cells    [setting FILL_CELLS]
set bar           [setting FUNC_OUT_BAR]
set keep          [setting FUNC_OUT_KEEP]
set slew_floor    [setting FUNC_OUT_SLEW]
set cap_scale     [setting FUNC_OUT_CAP_SCALE]
set chain_count   [setting FUNC_OUT_CHAINS]
set buffer_cell   [setting FUNC_OUT_BUFFER sg13g2_buf_8]
set antenna_max   [setting FUNC_OUT_ANTENNA_ROUNDS 3]
# With FUNC_OUT_CHECK_ONLY = 1 the stage edits nothing and judges its input,
# which shows the check failing on a database with a miss
set check_only    [setting FUNC_OUT_CHECK_ONLY 0]
set output_stem   [file rootname $output]
set flow_dir      [file dirname [file normalize [info script]]]

foreach path [list $input $sdc_file $rcx_rules] {
  if {![file readable $path]} {
    utl::error FLW 440 "Cannot read $path."
  }
}

# ---------------------------------------------------------------- design
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/route_layers.tcl

# ---------------------------------------------------------------- extraction
# In a separate OpenROAD, since extraction reorders the wires and the router
# then stops on them (DRT-1010)
proc extract_apart {database spef} {
  set script [file rootname $spef]_extract.tcl
  set handle [open $script w]
  puts $handle "read_db {$database}"
  puts $handle "source {$::flow_dir/cut_resistance.tcl}"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file {$::rcx_rules}"
  puts $handle "write_spef {$spef}"
  puts $handle "file delete -force \[\[ord::get_db_block\] getName\].totCap"
  close $handle
  exec openroad -no_init -exit $script >@ stdout 2>@ stderr
  file delete $script
  set scaled [file rootname $spef]_slow.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $::cap_scale PF/" $spef > $scaled
  if {[catch {exec grep -m1 -c "^\\*C_UNIT $::cap_scale PF" $scaled} count] || $count != 1} {
    utl::error FLW 440 "The capacitance unit of $spef was not scaled."
  }
  read_spef $scaled
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# ---------------------------------------------------------------- pins
# The output port that each scan output multiplexer reaches: its net goes
# to the pad's core-side input, directly or through one buffer.
proc pad_port {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      foreach pad_iterm [$inst getITerms] {
        set pad_net [$pad_iterm getNet]
        if {$pad_net ne "NULL" && [$pad_net getSigType] eq "SIGNAL"
            && [$pad_net getBTermCount] == 1} {
          return [[lindex [$pad_net getBTerms] 0] getName]
        }
      }
    } elseif {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set port [pad_port [$out getNet] [expr {$depth - 1}]]
          if {$port ne ""} {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set chain_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_scan_out_mux(\d+)$} [$inst getName] -> chain]} {
    continue
  }
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    utl::error FLW 440 "[$inst getName] drives no net."
  }
  set port [pad_port [$out getNet] 1]
  if {$port eq ""} {
    utl::error FLW 440 "[$inst getName] reaches no output pad."
  }
  dict set chain_pins $port $chain
}
if {[dict size $chain_pins] != $chain_count} {
  utl::error FLW 440 "[dict size $chain_pins] scan output pins found, $chain_count expected."
}

# Setup slack at every timed output port, and the worst of the whole chip
proc port_slacks {} {
  set slacks [dict create]
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends]} {
      dict set slacks [get_full_name $port] [get_property [lindex $ends 0] slack]
    }
  }
  return $slacks
}

proc chip_worst {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 440 "No setup path is timed."
  }
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

extract_apart $input ${output_stem}_input.spef
set before [port_slacks]
foreach port [dict keys $chain_pins] {
  if {![dict exists $before $port]} {
    utl::error FLW 440 "The chain pin $port is not timed under $sdc_file."
  }
}
set worst_before [chip_worst]
dict for {port chain} $chain_pins {
  utl::info FLW 441 [format "before: chain %d pin %s func setup %.4f ns" $chain $port [dict get $before $port]]
}
utl::info FLW 441 [format "before: %d output pins timed, worst func setup of the chip %.4f ns" \
  [dict size $before] $worst_before]

# ---------------------------------------------------------------- selection
# On the worst path to each pin under the bar, the data pins from the
# launching register's output to the port; the output pin of a core cell
# with the largest slew marks the net to buffer.
set targets [dict create]
set repaired [dict create]
dict for {port slack} $before {
  if {$slack >= $bar} {
    continue
  }
  set end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  set best ""
  set best_slew 0.0
  foreach pin [[$end path] pins] {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      break
    }
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $best_slew} {
      set best $iterm
      set best_slew $slew
    }
  }
  utl::info FLW 442 [format "%s: func setup %.4f ns under %.3f; largest slew %.3f ns at %s" $port $slack $bar \
    $best_slew [expr {$best eq "" ? "none" : [pin_name $best]}]]
  if {$best eq "" || $best_slew < $slew_floor} {
    utl::error FLW 440 [format "No driver on the path to %s has more than %.3f ns of slew to buffer." $port $slew_floor]
  }
  dict set targets [[$best getNet] getName] $best
  dict set repaired $port 1
}

# ---------------------------------------------------------------- edits
set mended {}
if {!$check_only && [dict size $targets]} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  dict for {name driver} $targets {
    set net [$driver getNet]
    set diodes [lmap iterm [$net getITerms] {if {[is_diode $iterm]} {set iterm} else continue}]
    set held {}
    foreach object [list $net [$driver getInst]] {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set made [insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell -location $location \
      -buffer_name func_out_$index -net_name func_out_net_$index]
    # insert_buffer may append a number to the names that it is given
    set buffer [$block findInst func_out_$index]
    if {$buffer eq "NULL" && $made ne ""} {
      catch {set buffer [sta::sta_to_db_inst $made]}
    }
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 440 "insert_buffer made no cell func_out_$index ($made)."
    }
    set buffer_name [$buffer getName]
    # The driver now feeds the buffer alone; the loads and their diodes stay
    # on the long net, which the buffer drives
    set driver_net [$driver getNet]
    set loads [lmap iterm [$driver_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $buffer} {
      utl::error FLW 440 "[pin_name $driver] drives more than the buffer $buffer_name."
    }
    set long_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set long_net [$iterm getNet]
      }
    }
    foreach diode $diodes {
      if {[$diode getNet] ne $long_net} {
        utl::error FLW 440 "The diode [pin_name $diode] left the net of its pin."
      }
    }
    foreach candidate [list $net $driver_net $long_net] {
      if {[$candidate getWire] ne "NULL"} {
        odb::dbWire_destroy [$candidate getWire]
      }
    }
    foreach {object value} $held {
      $object setDoNotTouch $value
    }
    utl::info FLW 443 [format "%s: %s (%s) at %.1f %.1f beside %s, %d loads and %d diodes behind it" \
      $name $buffer_name $buffer_cell {*}$location [pin_name $driver] \
      [llength [lmap iterm [$long_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]] \
      [llength $diodes]]
    lappend mended $buffer_name
    incr index
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {[string is integer -strict $violations] && $violations > 0} {
    utl::error FLW 440 "$violations placement violations after the edits."
  }
  foreach name $mended {
    lassign [[$block findInst $name] getLocation] x y
    utl::info FLW 444 [format "%s placed at %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # ---------------------------------------------------------------- routing
  global_route -end_incremental
  set route_args [list -output_drc ${output_stem}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  set antenna_nets [check_antennas -report_file ${output_stem}_antennas.rpt]
  while {$antenna_nets > 0 && $antenna_rounds < $antenna_max} {
    incr antenna_rounds
    repair_antennas
    detailed_route {*}$route_args
    set antenna_nets [check_antennas -report_file ${output_stem}_antennas.rpt]
  }
  if {$antenna_nets > 0} {
    utl::error FLW 440 "$antenna_nets nets still break the antenna rule after $antenna_rounds rounds."
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    write_db ${output_stem}_failed.odb
    utl::error FLW 440 "The router left $violations violations, see ${output_stem}_drc.rpt."
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 440 "Some nets are not routed after the edits."
  }
  filler_placement $fill_cells
  global_connect
  write_db $output
  extract_apart $output ${output_stem}.spef
} elseif {!$check_only} {
  utl::info FLW 445 "No output pin under the bar of $bar ns; the database passes unchanged."
  file copy -force $input $output
  file copy -force ${output_stem}_input.spef ${output_stem}.spef
}

# ---------------------------------------------------------------- check
set after [port_slacks]
set worst_after [chip_worst]
set failed 0
dict for {port slack} $after {
  set old [expr {[dict exists $before $port] ? [dict get $before $port] : $slack}]
  set chain [expr {[dict exists $chain_pins $port] ? "chain [dict get $chain_pins $port] " : ""}]
  utl::info FLW 446 [format "after: %spin %s func setup %.4f ns (before %.4f)" $chain $port $slack $old]
  if {$slack < $bar} {
    utl::warn FLW 447 [format "%s: %.4f ns under the bar of %.3f" $port $slack $bar]
    incr failed
  } elseif {![dict exists $repaired $port] && $slack < $old - $keep} {
    if {!$check_only} {
      utl::warn FLW 447 [format "%s lost %.4f ns, more than %.3f" $port [expr {$old - $slack}] $keep]
      incr failed
    }
  }
}
foreach port [dict keys $chain_pins] {
  if {![dict exists $after $port]} {
    utl::warn FLW 447 "The chain pin $port is no longer timed."
    incr failed
  }
}
utl::info FLW 448 [format "%d buffers; worst func setup of the chip %.4f ns (before %.4f)" \
  [llength $mended] $worst_after $worst_before]
if {$worst_after < $bar} {
  utl::warn FLW 447 [format "The chip's worst func setup %.4f ns is under the bar of %.3f" $worst_after $bar]
  incr failed
}
if {$failed} {
  if {!$check_only && [file exists $output]} {
    file rename -force $output ${output_stem}_failed.odb
  }
  utl::error FLW 449 "$failed func setup misses at the output pins after the stage."
}
