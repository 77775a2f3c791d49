# ---------------------------------------------------------------------------
# clock_tree.tcl  clock tree traversal and latency helpers
# ---------------------------------------------------------------------------

# Cells that pass a clock on: buffers, inverters, delay cells, the clock
# gates, the test clock muxes and the divider's OR gates. Everything else is
# a sink.
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
  }
  if {[is_clock_gate $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {u_clk_rst[./]u_(link|ring|sample)_mux[./]u_cell$|u_clk_rst[./]u_(sample|fwd)_or[./]u_cell$} \
         [$inst getName]]} {
    return [[$inst findITerm X] getNet]
  }
  return ""
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The database term of a pin, by its database name (bus brackets escaped,
# which get_pins takes literally)
proc db_iterm {name} {
  return [sta::sta_to_db_pin [get_pins $name]]
}

# Sink pins (instance/pin) below a net, through every clock cell
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || $current eq "" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [input_loads $current] {
      set next [clock_cell_output [$iterm getInst]]
      if {$next ne ""} {
        lappend queue $next
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

# Nets of the buffered tree below a net, the net included. Clock gates and
# muxes end it.
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [input_loads $current] {
      if {[is_tree_cell [$iterm getInst]]} {
        set next [clock_cell_output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# Latency of a clock pin in ns, late and at the worst loaded corner. The
# rise and fall arrivals are matched to the source edges, so that pins
# behind an inverter count from the same edge. Falling source edge at
# $half ns.
proc clock_latency {pin half} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  if {abs($rise - ($fall - $half)) <= abs($fall - ($rise - $half))} {
    return $rise
  }
  return $fall
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spread {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Register clock pins that capture a macro's read data, through buffers
proc facing_flops {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [input_loads $net] {
        set inst [$load getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm X] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
          lappend pins "[$inst getName]/CLK"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock gates of the group clocks, by group
proc group_gate {group} {
  return [[ord::get_db_block] findInst u_core.u_clk_rst.u_group_gate$group.u_cell]
}
