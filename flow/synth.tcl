# ---------------------------------------------------------------------------
# synth.tcl  flat synthesis with unit prefixes and RTL register names
# ---------------------------------------------------------------------------

yosys -import
rename synth flow_synth
rename write_verilog flow_write_verilog

# ---------------------------------------------------------------- memory words
# Yosys widens a memory whose ports all reach several words at once, and
# memory_map then names its flip-flops after the wide words (tail[0][20] holds
# word 1, bit 4). Just before the netlist is written, these flip-flops and
# their output nets are renamed to the RTL's word and bit, so only names
# change. The RTL's word widths come from a separate yosys run on the
# canonical RTLIL, which leaves the passes of this run as they were.
set memory_width [dict create]

# ---------------------------------------------------------------- pick registers
# line_pick[1..3] in the precoder hold the same bits as coef_pick and
# point_pick, and opt_merge folds them into those flip-flops. Sign-off's rtl
# check then finds no partner for line_pick[1..3] and reports s0_slot[2..29],
# which read them, as different from the RTL. The three vectors are kept as
# written, at a cost of 13 flip-flops.
set picks_kept 0

proc synth {args} {
  if {!$::picks_kept} {
    select -set picks {precoder$*/w:line_pick} {precoder$*/w:coef_pick} {precoder$*/w:point_pick} \
      %u %u {%ci1:+[Q]} {t:*} %i
    select -assert-min 3 @picks
    setattr -set keep 1 @picks
    set ::picks_kept 1
  }
  flow_synth {*}$args
  foreach cell [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
    regexp {^([^/]*)/(.*)$} $cell -> module instance
    set memory [string range [rtlil::get_param -string $module $instance MEMID] 1 end]
    dict set ::memory_width $memory [rtlil::get_param -uint $module $instance WIDTH]
  }
}

proc rename_memory_words {} {
  set dump $::env(OBJECTS_DIR)/rtl_memories.il
  exec $::env(YOSYS_EXE) -q -p "read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil; \
    hierarchy -top $::env(DESIGN_NAME); scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR); \
    flatten; dump -o $dump m:*"
  set stream [open $dump]
  set text [read $stream]
  close $stream

  set moves {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*memory\M.*\mwidth (\d+)\M.*\s\\(\S+)$} $line -> width memory]} {
      continue
    }
    if {![dict exists $::memory_width $memory]} {
      continue
    }
    set factor [expr {[dict get $::memory_width $memory] / $width}]
    if {$factor < 2} {
      continue
    }
    set pattern [string map {[ ? ] ?} $memory]?*
    set length [string length $memory]
    foreach name [split [string trim [tee -q -s result.string select -list c:$pattern w:$pattern]] "\n"] {
      set name [regsub {^[^/]*/} $name {}]
      if {[string range $name 0 [expr {$length - 1}]] ne $memory ||
          ![regexp {^\[(\d+)\]\[(\d+)\]((\$.*)?)$} [string range $name $length end] -> word bit rest]} {
        continue
      }
      set address [expr {$word * $factor + $bit / $width}]
      if {$width == 1} {
        lappend moves $name "$memory\[$address\]$rest"
      } else {
        lappend moves $name "$memory\[$address\]\[[expr {$bit % $width}]\]$rest"
      }
    }
  }

  # Two passes, since a new name may still be held by another wide word
  foreach {old new} $moves {
    yosys rename "\\$old" "\\$new\$word"
  }
  foreach {old new} $moves {
    yosys rename "\\$new\$word" "\\$new"
  }
  puts "Renamed [expr {[llength $moves] / 2}] flip-flops and nets of widened memories"
}

# ---------------------------------------------------------------- netlist
# ABC numbers the cells that it maps, so they lose the instance path that
# flattening left on registers and wires. Just before the netlist is
# written, autoname names each such cell after a wire that it drives, and
# the name is then cut back to that wire's path and a number
# (u_core.u_precoder._123_), so that cells can be counted by unit.
proc write_verilog {args} {
  yosys cd $::env(DESIGN_NAME)
  rename_memory_words
  yosys cd ..
  autoname
  yosys cd $::env(DESIGN_NAME)
  set count 0
  foreach cell [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
    set name [regsub {^[^/]*/} $cell {}]
    set cut [string first _sg13g2_ $name]
    if {$cut < 0} {
      continue
    }
    set path [regsub {[$\[].*$} [string range $name 0 [expr {$cut - 1}]] {}]
    set path [string range $path 0 [string last . $path]]
    yosys rename "\\$name" "\\${path}_[incr count]_"
  }
  yosys cd ..
  flow_write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
