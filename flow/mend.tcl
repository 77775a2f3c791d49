# ---------------------------------------------------------------------------
# mend.tcl  slew mends on the routed database after the last SRAM round
# ---------------------------------------------------------------------------

# The touch stage repairs slew on its own extraction, and the stages after
# it (the last SRAM round and the last hold pass) route again. Two kinds of
# pin can then end past sign-off's limits with no stage left to see them:
#   - an SRAM or pad input whose driver is too weak for its wire and the
#     antenna diode beside the pin (Liberty: 0.5952 ns at the SRAM inputs
#     at the slow corner);
#   - a register or macro clock pin that a leaf net of long wire drives
#     (sign-off: 150 ps at the typical corner).
# This stage reads its input's extraction, as sign-off reads it (the same
# rules and cut resistances; capacitance times 1.12 at the slow corner),
# and mends every pin above a bar that keeps a margin under the limit:
#   - a data net whose driver's slew is 40% of the pin's or more gets a
#     strong buffer beside the driver, which takes every load;
#   - otherwise, and on clock nets, a buffer beside the pins takes them;
#   - the antenna diodes beside the pins that move go with them to the new
#     net, so that each SRAM and pad pin keeps its diode.
# Only the new cells are placed; every other cell is locked. The nets that
# change are routed, and antenna rules are checked and repaired. The output
# is extracted apart and read again, and the stage stops (FLW-0409) if a
# mended pin is still above its bar or any SRAM or pad input or register
# clock pin is past its limit. Every edit is named in the log (FLW-0401 to
# FLW-0405).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    utl::error FLW 400 "The mend stage needs $name."
  }
  return $default
}

set input         [setting MEND_INPUT]
set output        [setting MEND_OUTPUT]
set sdc_file      [setting MEND_SDC]
set rcx_rules     [setting RCX_RULES]
set fill_cells    [setting FILL_CELLS]
set macro_bar     [setting MEND_MACRO_SLEW]
set pad_bar       [setting MEND_PAD_SLEW]
set clock_bar     [setting MEND_CLOCK_SLEW]
set clock_limit   [setting MEND_CLOCK_LIMIT]
set diode_reach   [setting MEND_DIODE_REACH]
set data_buffer   [setting MEND_DATA_BUFFER sg13g2_buf_8]
set load_buffer   [setting MEND_LOAD_BUFFER sg13g2_buf_4]
set clock_buffer  [setting MEND_CLOCK_BUFFER sg13g2_buf_8]
set antenna_max   [setting MEND_ANTENNA_ROUNDS 3]
# With MEND_CHECK_ONLY = 1 the stage edits nothing and judges its input,
# which shows the check failing on a database with a miss
set check_only    [setting MEND_CHECK_ONLY 0]
set fanout_max    8
set output_stem   [file rootname $output]
set flow_dir      [file dirname [file normalize [info script]]]

foreach path [list $input $sdc_file $rcx_rules] {
  if {![file readable $path]} {
    utl::error FLW 400 "Cannot read $path."
  }
}

# ---------------------------------------------------------------- design
define_corners slow typ
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [setting TYP_LIB_FILES] {
  read_liberty -corner typ $lib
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
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT 1.12 PF/" $spef > $scaled
  if {[catch {exec grep -m1 -c "^\\*C_UNIT 1.12 PF" $scaled} count] || $count != 1} {
    utl::error FLW 400 "The capacitance unit of $spef was not scaled."
  }
  read_spef -corner slow $scaled
  read_spef -corner typ $spef
}

array set scene_keys {-scenes slow}
set slow_scenes [sta::parse_scenes_or_all scene_keys]
array set scene_keys {-scenes typ}
set typ_scenes [sta::parse_scenes_or_all scene_keys]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The larger of the rise and fall slews at one corner
proc slew_at {iterm scenes} {
  set pin [sta_pin $iterm]
  if {$pin eq ""} {
    utl::error FLW 400 "No timing pin for [pin_name $iterm]."
  }
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge $scenes max 0 4]])}]
    }
  }
  return $worst
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock nets, and the sinks on them that sign-off's clocks check judges
proc clock_nets {} {
  set nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc clock_sinks {nets} {
  set sinks {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master getType] eq "BLOCK")} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# SRAM and pad inputs on the core side, with their bars. A pad pin on a net
# with a port is the board side, which sign-off holds to the pad's tables.
proc macro_inputs {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
      set bar $::macro_bar
    } elseif {[string match PAD* $type]} {
      set bar $::pad_bar
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getBTermCount] > 0} {
        continue
      }
      lappend pins [list $iterm $bar]
    }
  }
  return $pins
}

extract_apart $input ${output_stem}_input.spef

# ---------------------------------------------------------------- selection
set clock_net_names [clock_nets]
set data_nets [dict create]
set macro_count 0
foreach entry [macro_inputs] {
  lassign $entry iterm bar
  incr macro_count
  set net [$iterm getNet]
  if {[dict exists $clock_net_names [$net getName]]} {
    continue
  }
  set slew [slew_at $iterm $slow_scenes]
  if {$slew > $bar} {
    dict lappend data_nets [$net getName] $iterm
    utl::info FLW 401 [format "slow slew %s: %.3f ns above %.3f" [pin_name $iterm] $slew $bar]
  }
}
if {$macro_count == 0} {
  utl::error FLW 400 "No SRAM or pad input found."
}

set clock_pins [dict create]
set sinks [clock_sinks $clock_net_names]
if {![llength $sinks]} {
  utl::error FLW 400 "No clock sink found on the clock nets."
}
foreach iterm $sinks {
  set slew [slew_at $iterm $typ_scenes]
  if {$slew > $clock_bar} {
    dict lappend clock_pins [[$iterm getNet] getName] $iterm
    utl::info FLW 402 [format "typ clock slew %s: %.3f ns above %.3f" [pin_name $iterm] $slew $clock_bar]
  }
}

# ---------------------------------------------------------------- edits
set counts [dict create driver 0 load 0 clock 0 diode 0]
set mended {}
if {!$check_only} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  proc mend {kind net cell loads location judged} {
    set insts [lmap iterm $loads {$iterm getInst}]
    set held {}
    foreach object [concat [list $net] $insts] {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    set pins [lmap iterm $loads {get_pins [pin_name $iterm]}]
    set index [dict get $::counts $kind]
    set made [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
      -buffer_name mend_${kind}_$index -net_name mend_${kind}_net_$index]
    # insert_buffer may append a number to the names that it is given, so the
    # new net is the one that the new buffer drives
    set buffer [$::block findInst mend_${kind}_$index]
    if {$buffer eq "NULL" && $made ne ""} {
      catch {set buffer [sta::sta_to_db_inst $made]}
    }
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 400 "insert_buffer made no cell mend_${kind}_$index ($made)."
    }
    set name [$buffer getName]
    set new_net "NULL"
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_net [$iterm getNet]
      }
    }
    if {$new_net eq "NULL" || $new_net eq $net} {
      utl::error FLW 400 "The buffer mend_${kind}_$index drives no new net."
    }
    # The diodes among the loads must now stand on the new net
    foreach iterm $loads {
      if {[is_diode $iterm]} {
        if {[$iterm getNet] ne $new_net} {
          utl::error FLW 400 "The diode [pin_name $iterm] did not move to [$new_net getName]."
        }
        dict incr ::counts diode
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach {object value} $held {
      $object setDoNotTouch $value
    }
    dict incr ::counts $kind
    utl::info FLW 403 [format "%s: %s (%s) at %.1f %.1f takes %d pins on %s" [$net getName] $name \
      $cell {*}$location [llength $loads] [$new_net getName]]
    lappend ::mended [list $kind $name [lmap iterm $judged {pin_name $iterm}]]
  }

  # Diodes within reach of the pins that a load-side buffer takes
  proc diodes_near {net pins} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![is_diode $iterm]} {
        continue
      }
      lassign [location $iterm] dx dy
      foreach pin $pins {
        lassign [location $pin] px py
        if {abs($dx - $px) + abs($dy - $py) <= $::diode_reach} {
          lappend found $iterm
          break
        }
      }
    }
    return $found
  }

  dict for {name pins} $data_nets {
    set net [[lindex $pins 0] getNet]
    set driver [net_driver $net]
    set worst 0.0
    foreach iterm $pins {
      set worst [expr {max($worst, [slew_at $iterm $slow_scenes])}]
    }
    set driver_slew [expr {$driver eq "" ? 0.0 : [slew_at $driver $slow_scenes]}]
    utl::info FLW 404 [format "%s: %d pins up to %.3f ns, driver %s at %.3f ns" $name [llength $pins] $worst \
      [expr {$driver eq "" ? "none" : [pin_name $driver]}] $driver_slew]
    if {$driver ne "" && $driver_slew >= 0.4 * $worst} {
      set loads {}
      set cells 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {![is_diode $iterm]} {
            incr cells
          }
        }
      }
      if {$cells > $fanout_max} {
        utl::error FLW 400 "$name has more than $fanout_max loads for one buffer."
      }
      mend driver $net $data_buffer $loads [location $driver] $pins
    } else {
      mend load $net $load_buffer [concat $pins [diodes_near $net $pins]] [centroid $pins] $pins
    }
  }

  dict for {name pins} $clock_pins {
    set net [[lindex $pins 0] getNet]
    # Sorted along the wider side of their spread, in groups of eight
    set xs [lmap iterm $pins {lindex [location $iterm] 0}]
    set ys [lmap iterm $pins {lindex [location $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [location $a] $axis] < [lindex [location $b] $axis] ? -1 : 1}
    }} $axis] $pins]
    for {set first 0} {$first < [llength $sorted]} {incr first $fanout_max} {
      set group [lrange $sorted $first [expr {$first + $fanout_max - 1}]]
      mend clock $net $clock_buffer [concat $group [diodes_near $net $group]] [centroid $group] $group
    }
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {[string is integer -strict $violations] && $violations > 0} {
    utl::error FLW 400 "$violations placement violations after the mends."
  }
  foreach entry $mended {
    lassign $entry kind name
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    utl::info FLW 405 [format "%s placed at %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
    utl::error FLW 400 "$antenna_nets nets still break the antenna rule after $antenna_rounds rounds."
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    write_db ${output_stem}_failed.odb
    utl::error FLW 400 "The router left $violations violations, see ${output_stem}_drc.rpt."
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 400 "Some nets are not routed after the mends."
  }
  filler_placement $fill_cells
  global_connect
  write_db $output
  extract_apart $output ${output_stem}.spef
}

# ---------------------------------------------------------------- check
# The written database is extracted apart and judged: every mended pin
# below its bar, and no SRAM or pad input and no clock sink past its limit.
# The Liberty limits of the SRAM inputs are read by the timer's own check.
set failed 0
foreach entry $mended {
  lassign $entry kind buffer names
  foreach name $names {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$kind eq "clock"} {
      set slew [slew_at $iterm $typ_scenes]
      set bar $clock_bar
    } else {
      set slew [slew_at $iterm $slow_scenes]
      set bar [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $macro_bar : $pad_bar}]
    }
    utl::info FLW 406 [format "after: %s %.3f ns (bar %.3f)" $name $slew $bar]
    if {$slew > $bar} {
      incr failed
    }
  }
}
set report ${output_stem}_slew.rpt
report_check_types -max_slew -violators -no_line_splits -scenes slow > $report
set handle [open $report]
set over 0
foreach line [split [read $handle] "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
    utl::error FLW 400 "Cannot read the line '$line' of $report."
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port: the board side of a pad
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set type [[[$iterm getInst] getMaster] getType]
  if {$type eq "BLOCK" || ([string match PAD* $type] && [[$iterm getNet] getBTermCount] == 0)} {
    utl::warn FLW 407 "slow slew past the limit at $name"
    incr over
  }
}
close $handle
set worst_clock 0.0
foreach iterm [clock_sinks [clock_nets]] {
  set slew [slew_at $iterm $typ_scenes]
  if {$slew > $clock_limit} {
    utl::warn FLW 408 [format "typ clock slew %s: %.3f ns past %.3f" [pin_name $iterm] $slew $clock_limit]
    incr over
  }
  set worst_clock [expr {max($worst_clock, $slew)}]
}
utl::info FLW 410 [format "mends: %d driver, %d load, %d clock buffers, %d diodes moved; worst clock pin %.3f ns" \
  [dict get $counts driver] [dict get $counts load] [dict get $counts clock] [dict get $counts diode] $worst_clock]
if {$failed || $over} {
  if {!$check_only} {
    file rename -force $output ${output_stem}_failed.odb
  }
  utl::error FLW 409 "$failed mended pins above their bars and $over pins past their limits after the mends."
}
