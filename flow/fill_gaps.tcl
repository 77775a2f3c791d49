# ---------------------------------------------------------------------------
# fill_gaps.tcl  filler cells out of wide empty row blocks
# ---------------------------------------------------------------------------

# Rows of abutted filler cells hold about 22% Activ, and the GDS fill keeps
# 1.2 um off every cell outline, so it cannot reach them. In run R12 the two
# 800 um windows over the sparse rows north of the second SRAM row read 23.6
# and 23.7% Activ (AFil.g2 asks 25%). Fillers are taken out wherever
# GAP_ROWS neighbouring rows are all filler over at least GAP_MIN_WIDTH, and
# the Activ and GatPoly fill goes there instead. A trial on R12's database
# took out 831,878 of 1,110,878 fillers (3.02 mm2), and with the fill of
# gds_finish.py the kit's density deck then found no window under its floor.
# Every sg13g2 cell carries its own substrate and well ties under its rails,
# and the Metal1 rails are the grid's followpins, so a gap leaves no well
# untied and no rail open. The NWell ends at a gap lie GAP_MIN_WIDTH - 0.48
# um apart, far over NW.b.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    utl::error FLW 430 "The filler gaps need $name."
  }
  return $default
}

set input      [setting GAP_INPUT]
set output     [setting GAP_OUTPUT]
set fill_cells [setting FILL_CELLS]
set block_rows [setting GAP_ROWS 4]
set min_width  [setting GAP_MIN_WIDTH 20]

if {![file readable $input]} {
  utl::error FLW 431 "Cannot read $input."
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_width [expr {round($min_width * $dbu)}]

# ---------------------------------------------------------------- filler runs by row
set row_height 0
foreach row [$block getRows] {
  set height [[$row getSite] getHeight]
  if {$row_height == 0} {
    set row_height $height
  } elseif {$height != $row_height} {
    utl::error FLW 432 "Row [$row getName] is $height units high, not $row_height."
  }
}

set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $fill_masters [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
if {[dict size $fillers] == 0} {
  utl::error FLW 433 "No instance of $fill_cells in $input."
}

set runs [dict create]
dict for {y cells} $fillers {
  set cells [lsort -integer -index 0 $cells]
  dict set fillers $y $cells
  set spans {}
  foreach cell $cells {
    lassign $cell left right
    if {[llength $spans] > 0 && [lindex $spans end 1] == $left} {
      lset spans end 1 $right
    } else {
      lappend spans [list $left $right]
    }
  }
  dict set runs $y $spans
}

# ---------------------------------------------------------------- gaps
proc intersect {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] a1 a2
    lassign [lindex $second $j] b1 b2
    set left [expr {max($a1, $b1)}]
    set right [expr {min($a2, $b2)}]
    if {$left < $right} {
      lappend result [list $left $right]
    }
    if {$a2 < $b2} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

set gaps [dict create]
foreach y [lsort -integer [dict keys $runs]] {
  set common [dict get $runs $y]
  for {set k 1} {$k < $block_rows && [llength $common] > 0} {incr k} {
    set above [expr {$y + $k * $row_height}]
    if {![dict exists $runs $above]} {
      set common {}
      break
    }
    set common [intersect $common [dict get $runs $above]]
  }
  foreach span $common {
    if {[lindex $span 1] - [lindex $span 0] < $min_width} {
      continue
    }
    for {set k 0} {$k < $block_rows} {incr k} {
      dict lappend gaps [expr {$y + $k * $row_height}] $span
    }
  }
}

# ---------------------------------------------------------------- removal
set removed 0
set removed_area 0
dict for {y spans} $gaps {
  set spans [lsort -integer -index 0 $spans]
  set index 0
  foreach cell [dict get $fillers $y] {
    lassign $cell left right inst
    while {$index < [llength $spans] && [lindex $spans $index 1] < $right} {
      incr index
    }
    if {$index < [llength $spans] && [lindex $spans $index 0] <= $left} {
      set removed_area [expr {$removed_area + ($right - $left) * $row_height}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

set total 0
dict for {y cells} $fillers {
  incr total [llength $cells]
}
utl::info FLW 434 [format "%d of %d filler cells removed from %d rows, %.4f mm2, blocks of %d rows and %.1f um" \
  $removed $total [dict size $gaps] [expr {$removed_area / double($dbu) / $dbu / 1e6}] \
  $block_rows [expr {$min_width / double($dbu)}]]

write_db $output
