# ---------------------------------------------------------------------------
# macros.tcl  SRAM placement from the data flow
# ---------------------------------------------------------------------------

# Every SRAM has its signal pins on the bottom edge (Metal2 and Metal3) and
# its supplies on Metal4 stripes running north-south. R0 faces the pins
# south, MX faces them north. No macro is rotated, so Metal5 straps cross
# the supply stripes at right angles.

# The flow sources hooks inside a procedure
global block dbu core_x0 core_y0 site_width row_height macro_halo

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set site_width 0.48
set row_height 3.78

# Placement keep-out around every macro, on all four sides, for pin access
# and the supply straps' vias.
set macro_halo 10.0

# A column's logic takes about 0.24 mm2 once scan, the trees and repair are
# in, and 0.40 mm2 at the placer's density of 0.60. A 400 um channel
# (0.31 mm2) left more than half of each fft_line above the buffer 1 row,
# where its nets run round the macros.
set edge_margin    60.0
set column_gap     70.0
set column_channel 600.0
set coef_channel   200.0

# ---------------------------------------------------------------- helpers
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Places a macro with its lower left corner at core coordinates (x, y) and
# blocks the halo around it. place_macro may shift it by less than a site
# to put its pins on the routing tracks.
proc place_block {inst x y orient} {
  set left   [expr {$::core_x0 + [snap $x $::site_width]}]
  set bottom [expr {$::core_y0 + [snap $y $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
  $inst setPlacementStatus FIRM

  set box  [$inst getBBox]
  set halo [expr {round($::macro_halo * $::dbu)}]
  odb::dbBlockage_create $::block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  utl::info FLW 110 [format "%-36s %-3s %9.2f %9.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# ---------------------------------------------------------------- find
set buffers {}
set banks   {}
set twiddle {}
set buffer_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" &&
      [regexp {u_line_mem([0-3])[./]u_buf([01])[./]} $name -> line buffer]} {
    dict set buffers $line $buffer $inst
    incr buffer_count
  } elseif {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist" &&
            [regexp {u_coef_mem[./]u_bank([0-3])[./]} $name -> line]} {
    dict set banks $line $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" &&
            [regexp {u_twiddle_mem[./]} $name]} {
    lappend twiddle $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 111 "Macro $name ($master) has no place in the floorplan."
  }
}

if {$buffer_count != 8 || [dict size $banks] != 4 || [llength $twiddle] != 1} {
  utl::error FLW 112 "Expected 8 line buffers, 4 coefficient banks and 1 twiddle macro."
}

set buffer_width  [expr {[[[dict get $buffers 0 0] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[dict get $buffers 0 0] getMaster] getHeight] / double($dbu)}]
set bank_height   [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------- south band
# One column per line, west to east: buffer 0 mirrored with its pins up, the
# channel for fft_line, line_mem and the stream lane, buffer 1 pins down.
set band_width [expr {4 * $buffer_width + 3 * $column_gap}]
set first_x    [expr {($core_width - $band_width) / 2.0}]
set buffer0_y  [snap $edge_margin $row_height]
set buffer1_y  [snap [expr {$buffer0_y + $buffer_height + $column_channel}] $row_height]

for {set line 0} {$line < 4} {incr line} {
  set x [expr {$first_x + $line * ($buffer_width + $column_gap)}]
  place_block [dict get $buffers $line 0] $x $buffer0_y MX
  place_block [dict get $buffers $line 1] $x $buffer1_y R0
}
set band_top [expr {$buffer1_y + $buffer_height}]

# ---------------------------------------------------------------- coefficients
# A 2x2 stack in the west upper half over columns 0 and 1. Its pins face the
# channel between the rows, which holds precoder and coef_mem, and the link
# FIFO at its west end.
set upper_y [expr {floor(($core_height - $edge_margin - $bank_height) / $row_height) * $row_height}]
set lower_y [expr {floor(($upper_y - $coef_channel - $bank_height) / $row_height) * $row_height}]

for {set line 0} {$line < 4} {incr line} {
  set x [expr {$first_x + ($line % 2) * ($buffer_width + $column_gap)}]
  if {$line < 2} {
    place_block [dict get $banks $line] $x $lower_y MX
  } else {
    place_block [dict get $banks $line] $x $upper_y R0
  }
}

# ---------------------------------------------------------------- twiddles
# Centre of the middle band between the columns and the stack, pins down
# toward fft_seq.
set twiddle_master [[lindex $twiddle 0] getMaster]
set twiddle_width  [expr {[$twiddle_master getWidth] / double($dbu)}]
set twiddle_height [expr {[$twiddle_master getHeight] / double($dbu)}]
set twiddle_x [expr {($core_width - $twiddle_width) / 2.0}]
set twiddle_y [expr {($band_top + $lower_y - $twiddle_height) / 2.0}]
place_block [lindex $twiddle 0] $twiddle_x $twiddle_y R0

# ---------------------------------------------------------------- rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
