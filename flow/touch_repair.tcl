# ---------------------------------------------------------------------------
# touch_repair.tcl  slew, load and clock-pin slew repair on the routed extraction
# ---------------------------------------------------------------------------

# Sourced by scan_split.tcl, in its session and before its legalisation and
# routing, with the slow and typical corners defined and the routed
# extraction of the input read into both (capacitance scaled by 1.12 at the
# slow corner, as sign-off scales it).
#
# Runs E6 and R9 left 22 pins over their slew limit and 7 drivers over their
# load limit at the slow corner, and 13 register clock pins over 150 ps of
# slew at the typical corner, which the ECO's repair_design did not see: it
# buffers from placement estimates, and these nets were routed round a macro
# row. Here the limits are read on the routed extraction:
#   - a driver over its own slew or load limit gets a strong buffer beside
#     it, which takes all its loads;
#   - input pins over their slew limit, on a net whose driver is within its
#     limits, get a buffer beside them that takes just those pins, so that
#     the long wire ends at one small input;
#   - register and macro clock pins over REPAIR_CLOCK_SLEW at the typical
#     corner get a clock buffer beside them in the same way, at most eight
#     pins a buffer (Liberty's fanout limit).
# Every edit is named in the log (FLW-0391 to FLW-0393) and counted.

set repair_data_buffer  [expr {[info exists ::env(REPAIR_DATA_BUFFER)]  ? $::env(REPAIR_DATA_BUFFER)  : "sg13g2_buf_8"}]
set repair_load_buffer  [expr {[info exists ::env(REPAIR_LOAD_BUFFER)]  ? $::env(REPAIR_LOAD_BUFFER)  : "sg13g2_buf_4"}]
set repair_clock_buffer [expr {[info exists ::env(REPAIR_CLOCK_BUFFER)] ? $::env(REPAIR_CLOCK_BUFFER) : "sg13g2_buf_8"}]
set repair_clock_slew   [expr {[info exists ::env(REPAIR_CLOCK_SLEW)]   ? $::env(REPAIR_CLOCK_SLEW)   : 0.140}]
set repair_fanout       8

# ---------------------------------------------------------------- violators
# report_check_types is the timer's own list of limit violations. Its lines
# are read back, and any line in a violator section that does not parse
# stops the stage.
proc limit_violators {scene checks} {
  set file [file join [file dirname $::env(SPLIT_OUTPUT)] touch_repair_$scene.rpt]
  report_check_types {*}$checks -violators -no_line_splits -scenes $scene > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set section ""
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)} $text -> kind]} {
      set section $kind
      continue
    }
    if {[regexp {^(Pin|Net|-+$|Scene|Corner)} $text] || ![string match *VIOLATED* $text]} {
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $text -> name limit value slack]} {
      utl::error FLW 390 "Cannot read the violator line '$text' in $file."
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 394 "The violator $name in $file is no pin."
    }
    lappend found [list $section $name $limit $value]
  }
  return $found
}

proc db_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# Location of an instance pin, in microns
proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set repair_count [dict create driver 0 load 0 clock 0]
set repair_nets {}

proc held_off {net insts} {
  set held {}
  foreach object [concat [list $net] $insts] {
    lappend held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  return $held
}

proc held_on {held} {
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
}

proc repair_buffer {kind net cell loads location} {
  set held [held_off $net [lmap iterm $loads {$iterm getInst}]]
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set index [dict get $::repair_count $kind]
  insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name touch_${kind}_$index -net_name touch_${kind}_net_$index
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  held_on $held
  dict incr ::repair_count $kind
  lappend ::repair_nets [$net getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ---------------------------------------------------------------- data nets, slow corner
set clock_net_names [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_net_names [$net getName] 1
}

set driver_nets [dict create]
set load_pins [dict create]
set skipped 0
foreach violation [limit_violators slow {-max_slew -max_capacitance}] {
  lassign $violation kind name limit value
  set iterm [db_iterm $name]
  if {$iterm eq ""} {
    utl::warn FLW 395 "$kind at the port $name is left to the pad ($value against $limit)."
    incr skipped
    continue
  }
  if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
    # A pad's outside pin carries the board's load, held to its tables'
    # range by sign-off ([[timing.macro_pin]])
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_net_names [$net getName]]} {
    # Clock pins are judged against the typical corner's bar below
    continue
  }
  if {[info exists ::split_nets] && [dict exists $::split_nets [$net getName]]} {
    # The scan split above has taken this net's long wire away
    continue
  }
  if {[$iterm isOutputSignal]} {
    dict set driver_nets [$net getName] $net
  } else {
    dict lappend load_pins [$net getName] $iterm
  }
  utl::info FLW 391 [format "slow %-11s %s: %s against %s" $kind $name $value $limit]
}

dict for {name net} $driver_nets {
  set driver [net_driver $net]
  set loads [net_loads $net]
  if {$driver eq "" || ![llength $loads]} {
    incr skipped
    continue
  }
  repair_buffer driver $net $repair_data_buffer $loads [iterm_location $driver]
}
# Where the driver's own slew is 40% of the load's or more, the slew comes from
# the driver (a pad's core-side pin, whose limit is the pad's, or a weak
# cell on a wide net), and a buffer beside the driver takes every load.
# Otherwise the wire makes it, and the buffer goes beside the loads.
# (the larger of the two corners' slews, which is the slow corner's)
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}
dict for {name pins} $load_pins {
  if {[dict exists $driver_nets $name]} {
    continue
  }
  set net [[lindex $pins 0] getNet]
  set driver [net_driver $net]
  set pins [lsort -unique $pins]
  set worst 0.0
  foreach iterm $pins {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  set driver_slew [expr {$driver eq "" ? 0.0 : [pin_slew $driver]}]
  utl::info FLW 396 [format "%s: %d pins up to %.3f ns, driver %s at %.3f ns" [$net getName] [llength $pins] \
    $worst [expr {$driver eq "" ? "none" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}] $driver_slew]
  if {$driver ne "" && $driver_slew >= 0.4 * $worst} {
    repair_buffer driver $net $repair_data_buffer [net_loads $net] [iterm_location $driver]
  } else {
    repair_buffer load $net $repair_load_buffer $pins [centroid $pins]
  }
}

# ---------------------------------------------------------------- clock pins, typical corner
# Sign-off holds register clock pins to 150 ps at the typical corner; the
# bar here leaves 10 ps for the new buffers' own wires. The slew of each
# sink is read at the typical scene (a max transition on the clock path is
# not checked at clock pins by the timer here).
array set scene_keys {-scenes typ}
set typ_scenes [sta::parse_scenes_or_all scene_keys]
proc typ_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge $::typ_scenes max 0 4]])}]
    }
  }
  return $worst
}
set clock_pins [dict create]
set clock_sinks 0
dict for {name unused} $clock_net_names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || (![$master isSequential] && [$master getType] ne "BLOCK")} {
      continue
    }
    incr clock_sinks
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    # The slow corner's slew bounds the typical one
    if {[get_property $pin slew_max] <= $repair_clock_slew} {
      continue
    }
    set slew [typ_slew $pin]
    if {$slew > $repair_clock_slew} {
      dict lappend clock_pins $name $iterm
      utl::info FLW 392 [format "typ clock slew %s/%s: %.3f against %.3f" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slew $repair_clock_slew]
    }
  }
}
if {$clock_sinks == 0} {
  utl::error FLW 397 "No clock sink found on the clock nets."
}

dict for {name pins} $clock_pins {
  set net [[lindex $pins 0] getNet]
  # Sorted along the wider side of their spread, in groups of eight
  set xs [lmap iterm $pins {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $pins {lindex [iterm_location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [iterm_location $a] $axis] < [lindex [iterm_location $b] $axis] ? -1 : 1}
  }} $axis] [lsort -unique $pins]]
  for {set first 0} {$first < [llength $sorted]} {incr first $repair_fanout} {
    set group [lrange $sorted $first [expr {$first + $repair_fanout - 1}]]
    repair_buffer clock $net $repair_clock_buffer $group [centroid $group]
  }
}

utl::info FLW 393 [format "touch repair: %d driver buffers, %d load buffers, %d clock buffers, %d left" \
  [dict get $repair_count driver] [dict get $repair_count load] [dict get $repair_count clock] $skipped]
