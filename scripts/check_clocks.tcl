# ---------------------------------------------------------------------------
# check_clocks.tcl  shift group skew, SRAM clock lead, link insertion
# ---------------------------------------------------------------------------
#
# CHECK_ODB=DATABASE [CHECK_SPEF=FILE] [CHECK_WORK=DIR]
#   openroad -no_init -exit scripts/check_clocks.tcl
# Each mode is timed in a session of its own (CHECK_MODE shift or func),
# which this script starts for itself when CHECK_MODE is not set.

set root [file dirname [file dirname [file normalize [info script]]]]
set name check_clocks

set group_skew_max     0.6
set lead_min           1.0
set lead_max           1.4
set macro_slew_max     0.2
set link_insertion_max 1.5
set group_count        4
set macro_count        13

set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc give_up {text} {
  puts "$::name: FAIL, $text"
  exit 1
}

# ---------------------------------------------------------------- inputs
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  give_up "no database: set CHECK_ODB to a clock tree or routed .odb"
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  give_up "no parasitics file $spef"
}
foreach mode {shift func} {
  if {![file isfile $root/constraints/$mode.sdc]} {
    give_up "no constraints/$mode.sdc"
  }
}

# ---------------------------------------------------------------- both modes
# One session a mode, because the two constraint sets cannot share one.
if {![info exists ::env(CHECK_MODE)]} {
  puts "$name: $::env(CHECK_ODB)"
  set verdicts {}
  foreach mode {shift func} {
    set ::env(CHECK_MODE) $mode
    set status [catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] \
      >@ stdout 2>@ stderr} message]
    lappend verdicts [expr {$status ? "$mode FAIL" : "$mode PASS"}]
  }
  if {[lsearch $verdicts *FAIL] >= 0} {
    puts "$name: FAIL ([join $verdicts {, }])"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}
set mode $::env(CHECK_MODE)
if {$mode ni {shift func}} {
  give_up "CHECK_MODE must be shift or func, not $mode"
}

# ---------------------------------------------------------------- design
# Slow corner only, so that every arrival below is the late one at 1.08 V
# and 125 C.
if {[info exists ::env(SLOW_LIB_FILES)]} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  foreach size {2048x64 1024x64 512x32} {
    lappend libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
}
foreach lib $libs {
  if {![file isfile $lib]} {
    give_up "no Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The targets are figures of the tree itself, so the constraints' OCV
# derates are taken off again.
unset_timing_derate

# ---------------------------------------------------------------- parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF $spef"
} elseif {$routed} {
  # Extraction is written out and read back, as the flow's final report does
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$root/build/checks"}]
  file mkdir $work
  set spef $work/check_clocks_$mode.spef
  source $root/flow/cut_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set source "extracted from the routed wires ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement (estimate_parasitics -placement)"
}
puts "$name $mode: parasitics $source"
puts "$name $mode: slow corner, propagated clocks, late arrivals without derates"

# Late arrival of a rising or falling transition at a pin, or "" where no
# clock reaches it
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Flip-flop clock pins clocked on one edge of a clock. Every flop of the
# kit triggers on the rise at its CLK pin, so a flop on the falling edge
# sits behind an inverter.
proc flop_clock_pins {clock edge} {
  set cells [all_registers -${edge}_clock [get_clocks $clock] -cells -edge_triggered]
  set flops [get_cells -quiet $cells -filter "ref_name !~ RM_IHPSG13_*"]
  if {![llength $flops]} {
    return {}
  }
  return [get_pins -of_objects $flops -filter "is_register_clock == 1"]
}

# Delay from a root pin to each clock pin, by the edge that triggers it, as
# a dictionary by pin name. Pins that the clock misses go to unreached.
proc insertion {root pins edge} {
  global unreached
  set start [arrival $root $edge]
  set values [dict create]
  foreach pin $pins {
    set end [arrival $pin rise]
    if {$start eq "" || $end eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set values [get_full_name $pin] [expr {$end - $start}]
  }
  return $values
}

# Name and value of the least and the greatest entry of such a dictionary
proc extremes {values} {
  set sorted [lsort -real -stride 2 -index 1 $values]
  return [concat [lrange $sorted 0 1] [lrange $sorted end-1 end]]
}

set unreached {}

# ============================================================ shift
if {$mode eq "shift"} {
  puts ""
  puts "Skew of each shift group below its gate (ns)"
  puts [format "%-6s %-44s %6s %8s %8s %8s %8s %6s" group gate flops falling min max skew limit]
  for {set group 0} {$group < $group_count} {incr group} {
    set clock shift_clk$group
    if {![llength [get_clocks -quiet $clock]]} {
      fail "shift mode defines no $clock"
      continue
    }
    set gate [get_pins -quiet u_core.u_clk_rst.u_group_gate$group.u_cell/GCLK]
    if {![llength $gate]} {
      fail "no gate output u_core.u_clk_rst.u_group_gate$group.u_cell/GCLK"
      continue
    }
    set rising  [flop_clock_pins $clock rise]
    set falling [flop_clock_pins $clock fall]
    set values [dict merge [insertion $gate $rising rise] [insertion $gate $falling fall]]
    if {![dict size $values]} {
      fail "$clock reaches no flip-flop"
      continue
    }
    lassign [extremes $values] first low last high
    set skew [expr {$high - $low}]
    puts [format "%-6d %-44s %6d %8d %8.3f %8.3f %8.3f %6.1f" $group [get_full_name $gate] \
      [dict size $values] [llength $falling] $low $high $skew $group_skew_max]
    if {$skew > $group_skew_max} {
      fail [format "group %d skew %.3f ns, at most %.1f ns: %s at %.3f, %s at %.3f" \
        $group $skew $group_skew_max $first $low $last $high]
    }
  }
}

# ============================================================ func
if {$mode eq "func"} {
  set pad [get_pins -quiet u_pad_clk/p2c]
  if {![llength $pad]} {
    fail "no clk pad output u_pad_clk/p2c"
  }

  # Edge and pin of every flop on clk, its gated branches included
  set edge_of [dict create]
  foreach edge {rise fall} {
    foreach pin [flop_clock_pins clk $edge] {
      dict set edge_of [get_full_name $pin] [list $edge $pin]
    }
  }

  # ---------------------------------------------------------- SRAM lead
  # The facing flops are the first flops after the macro's outputs and
  # the flops that start the paths into its inputs. Lead is the facing
  # flop's insertion from the clk pad less the macro's.
  set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
  puts ""
  puts "SRAM clock lead over the facing flops and clock slew at the macro (ns)"
  puts [format "%-36s %6s %6s %8s %8s %8s %8s %8s" macro output input A_CLK "lead min" mean "lead max" slew]
  if {[llength $macros] != $macro_count} {
    fail "[llength $macros] SRAM macros found, $macro_count planned"
  }
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set clock_pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == A_CLK"]
    if {![llength $clock_pin] || ![llength $pad]} {
      fail "$macro_name has no A_CLK pin"
      continue
    }

    set reading {}
    set outputs [get_pins -quiet -of_objects $macro -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set cell_pins [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]
      if {[llength $cell_pins] && [dict exists $edge_of [get_full_name $cell_pins]]} {
        lappend reading [get_full_name $cell_pins]
      }
    }
    set reading [lsort -unique $reading]

    set writing {}
    set inputs [get_pins -quiet -of_objects $macro -filter "direction == input && lib_pin_name != A_CLK"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock] && [$pin instance] ne $macro} {
        set pin_name [get_full_name $pin]
        if {![dict exists $edge_of $pin_name]} {
          fail "$pin_name drives $macro_name but is no flip-flop on clk"
          continue
        }
        lappend writing $pin_name
      }
    }
    set writing [lsort -unique $writing]

    if {![llength $reading] || ![llength $writing]} {
      fail "$macro_name faces [llength $reading] flops at its outputs and [llength $writing] at its inputs"
      continue
    }
    set macro_insertion [dict values [insertion $pad $clock_pin rise]]
    set leads [dict create]
    foreach pin_name [concat $reading $writing] {
      lassign [dict get $edge_of $pin_name] edge pin
      set flop [dict values [insertion $pad $pin $edge]]
      if {[llength $flop] && [llength $macro_insertion]} {
        dict set leads $pin_name [expr {$flop - $macro_insertion}]
      }
    }
    if {![dict size $leads]} {
      fail "clk reaches neither $macro_name nor its facing flops"
      continue
    }
    set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]
    lassign [extremes $leads] first low last high
    set mean [expr {[tcl::mathop::+ {*}[dict values $leads]] / [dict size $leads]}]
    puts [format "%-36s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $macro_name [llength $reading] \
      [llength $writing] $macro_insertion $low $mean $high $slew]
    if {$low < $lead_min} {
      fail [format "%s leads %s by %.3f ns, at least %.1f ns required" $macro_name $first $low $lead_min]
    }
    if {$high > $lead_max} {
      fail [format "%s leads %s by %.3f ns, at most %.1f ns allowed" $macro_name $last $high $lead_max]
    }
    if {$slew > $macro_slew_max} {
      fail [format "%s clock slew %.3f ns, at most %.1f ns" $macro_name $slew $macro_slew_max]
    }
  }

  # ---------------------------------------------------------- link_clk
  # Capture flops are the link_clk flops that take the link pins. The
  # insertion counts from the pad's core-side output, through the test mux.
  set link_pad [get_pins -quiet u_pad_link_clk/p2c]
  set link_edge [dict create]
  foreach edge {rise fall} {
    foreach pin [flop_clock_pins link_clk $edge] {
      dict set link_edge [get_full_name $pin] [list $edge $pin]
    }
  }
  set capture {}
  foreach pin [get_fanout -from [get_ports {link_data[*] link_ctl[*]}] -endpoints_only -flat] {
    set cell_pins [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]
    if {[llength $cell_pins] && [dict exists $link_edge [get_full_name $cell_pins]]} {
      lappend capture [get_full_name $cell_pins]
    }
  }
  set capture [lsort -unique $capture]
  puts ""
  puts "link_clk insertion below the pad output u_pad_link_clk/p2c (ns)"
  puts [format "%-24s %6s %8s %8s %8s %6s" flops count min mean max limit]
  if {![llength $link_pad] || ![llength $capture]} {
    fail "no link_clk pad output or no link capture flops"
  } else {
    foreach {label pins} [list capture $capture "every link_clk" [dict keys $link_edge]] {
      set values [dict create]
      foreach pin_name $pins {
        lassign [dict get $link_edge $pin_name] edge pin
        set values [dict merge $values [insertion $link_pad $pin $edge]]
      }
      if {![dict size $values]} {
        fail "link_clk reaches none of its $label flops"
        continue
      }
      lassign [extremes $values] first low last high
      set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
      puts [format "%-24s %6d %8.3f %8.3f %8.3f %6s" $label [dict size $values] $low $mean $high \
        [expr {$label eq "capture" ? $link_insertion_max : "-"}]]
      if {$label eq "capture" && $high > $link_insertion_max} {
        fail [format "link_clk insertion %.3f ns at %s, at most %.1f ns" $high $last $link_insertion_max]
      }
    }
  }
}

# ============================================================ verdict
if {[llength $unreached]} {
  fail "no clock arrival at [llength $unreached] clock pins, first [lindex $unreached 0]"
}
foreach text $failures {
  puts "FAIL  $text"
}
if {[llength $failures]} {
  puts "$name $mode: FAIL, [llength $failures] findings"
  exit 1
}
puts "$name $mode: PASS"
exit 0
