# ---------------------------------------------------------------------------
# views.tcl  timing model or abstract of the chip, one a session
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- abstract
# The abstract blocks the whole die on every layer. The keep-out corner, the
# only routing blockage that reaches TopMetal2, is cut out of each blocked
# area again, so that the blocks meant for it can be placed in the abstract.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set corner {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corner [ord::dbu_to_microns $edge]
      }
    }
  }
  if {[llength $corner] != 4} {
    utl::error FLW 420 "Expected one routing blockage on TopMetal2, found [expr {[llength $corner] / 4}]."
  }
  lassign $corner cx1 cy1 cx2 cy2

  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set abstract {}
  set cut 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x1 <= $cx1 && $y1 <= $cy1 && $x2 >= $cx2 && $y2 >= $cy2} {
      foreach {left bottom right top} [list $x1 $y1 $x2 $cy1  $x1 $cy2 $x2 $y2 \
                                            $x1 $cy1 $cx1 $cy2  $cx2 $cy1 $x2 $cy2] {
        if {$right > $left && $top > $bottom} {
          lappend abstract "${indent}RECT  $left $bottom $right $top ;"
        }
      }
      incr cut
    } else {
      lappend abstract $line
    }
  }
  if {$cut == 0} {
    utl::error FLW 424 "No blocked area of $::env(VIEW_LEF) covers the keep-out corner."
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $abstract "\n"]
  close $file
  puts "Keep-out corner $cx1 $cy1 $cx2 $cy2 cut out of $cut blocked areas"
  exit
}

# ---------------------------------------------------------------- timing model
# One corner a session: with several corners loaded, the fast model takes
# the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# The model relates a pin only to clocks defined on ports. The forwarded
# clocks out_clk0 and out_clk1 would come out as arcs from each output to
# itself, which OpenSTA drops with a warning when it reads the model, so
# they are left out here and the output buses stay unmodelled.
delete_generated_clock [get_clocks {out_clk0 out_clk1}]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name oboe_vtx $::env(VIEW_LIB)
