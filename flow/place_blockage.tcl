# ---------------------------------------------------------------------------
# place_blockage.tcl  east middle band kept free of placement
# ---------------------------------------------------------------------------

# Above column 3 the middle band runs empty up to the notch, and the placer
# spread 27% of fft_line3 there (trial P5), whose nets then ran round the
# buffer 1 row. A placement blockage keeps that logic in its channel. It is
# made before global placement, since the macro placer counts blockages
# against the cells' area and refuses it in the floorplan.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffer [$block findInst u_core.u_line_mem3.u_buf1.u_macro]
if {$buffer eq "NULL"} {
  utl::error FLW 115 "No buffer 1 macro of line 3."
}
set box    [$buffer getBBox]
set left   [expr {[$box xMin] - round(35.0 * $dbu)}]
set bottom [expr {[$box yMax] + round(10.0 * $dbu)}]
set row    [expr {round(3.78 * $dbu)}]
set top    [expr {[$core yMin] + round(2.0 * [$core dy] / 3.0 / $row) * $row}]
odb::dbBlockage_create $block $left $bottom [$core xMax] $top
utl::info FLW 116 [format "East band blockage %.0f %.0f to %.0f %.0f um" \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
