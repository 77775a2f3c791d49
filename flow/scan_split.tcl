# ---------------------------------------------------------------------------
# scan_split.tcl  scan links off the clock generator nets
# ---------------------------------------------------------------------------

# A register that generates a clock (the sample clock divider, the
# forwarded clock) is also a scan flop, and its scan output joins the clock
# net. In run R9 the chain took sample_fall's output 1.1 mm to the next
# flop: 2.84 mm of wire and 447 fF on the sample clock's source, 1.82 ns of
# delay, and -1.30 ns of setup at the out_data pins against the forwarded
# clock. Each scan input on a clock net gets a buffer beside the net's
# driver, so the clock net ends at the driver's own cell.

# The slow corner gives the cells' limits, the typical one the clock-pin
# slew bar of sign-off (touch_repair.tcl)
define_corners slow typ
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(SPLIT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/route_layers.tcl

# ---------------------------------------------------------------- extraction
# The input is extracted by a separate OpenROAD, since extraction reorders
# the wires and the router then stops on them (DRT-1010). Sign-off scales
# the capacitance by 1.12 at the slow corner.
set spef [file rootname $::env(SPLIT_OUTPUT)]_input.spef
set script [file rootname $::env(SPLIT_OUTPUT)]_extract.tcl
set handle [open $script w]
puts $handle "read_db {$::env(SPLIT_INPUT)}"
puts $handle "source {$flow_dir/cut_resistance.tcl}"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
puts $handle "write_spef {$spef}"
puts $handle "file delete -force \[\[ord::get_db_block\] getName\].totCap"
close $handle
exec openroad -no_init -exit $script >@ stdout 2>@ stderr
file delete $script
set scaled [file rootname $spef]_slow.spef
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT 1.12 PF/" $spef > $scaled
if {[catch {exec grep -m1 -c "^\\*C_UNIT 1.12 PF" $scaled} count] || $count != 1} {
  utl::error FLW 385 "The capacitance unit of $spef was not scaled."
}
read_spef -corner slow $scaled
read_spef -corner typ $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set split_cell sg13g2_buf_2

# ---------------------------------------------------------------- scan loads on clock sources
# The divider and forwarding flops feed the cells on which the generated
# clocks are defined
set splits {}
set seen [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    # Forwarded clocks are defined on ports, which have no cell
    set pin [sta::sta_to_db_pin $source]
    if {$pin eq "NULL"} {
      continue
    }
    set cell [$pin getInst]
    foreach input [$cell getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend loads $iterm
        }
      }
      if {$driver ne "" && [llength $loads]} {
        lappend splits [list $net $driver $loads]
      }
    }
  }
}

# ---------------------------------------------------------------- buffers
# The new nets are routed here. The touch passes route only the nets that
# change in their own sessions, and in R9 they left the four new nets
# without wires (FLW-0314).
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set count 0
foreach split $splits {
  lassign $split net driver loads
  set held [list [$net isDoNotTouch] [[$driver getInst] isDoNotTouch]]
  $net setDoNotTouch 0
  [$driver getInst] setDoNotTouch 0
  lassign [[$driver getInst] getLocation] x y
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/SCD"]
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $split_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_split_$count -net_name scan_split_net_$count]
  utl::info FLW 380 [format "%s: %d scan inputs moved to a %s" [$net getName] [llength $loads] $split_cell]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch [lindex $held 0]
  [$driver getInst] setDoNotTouch [lindex $held 1]
  incr count
}

# Slew, load and clock-pin slew on the routed extraction, on nets that the
# splits left alone
set split_nets [dict create]
foreach split $splits {
  dict set split_nets [[lindex $split 0] getName] 1
}
source $flow_dir/touch_repair.tcl

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {[string is integer -strict $violations] && $violations > 0} {
  utl::error FLW 381 "$violations placement violations after the scan splits."
}

utl::info FLW 382 "$count clock nets freed of scan inputs"

# ---------------------------------------------------------------- routing
global_route -end_incremental
detailed_route -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 383 "The router left $violations violations after the scan splits."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 384 "Some nets are not routed after the scan splits."
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(SPLIT_OUTPUT)
