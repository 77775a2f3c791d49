# ---------------------------------------------------------------------------
# pad_links.tcl  core ring to each of the twelve core supply pads
# ---------------------------------------------------------------------------

# pdngen reaches into the pads only where a ring layer runs across the pad
# side, and only onto buses that no other net covers. That joins VSS to the
# west and east pads and nothing else, so every core supply pad that no
# grid wire of its own net enters yet is joined here:
#   - a vdd pad has its own TopMetal2 pin 23.5 to 38.5 um into the pad,
#     reached on TopMetal2, since TopMetal1 would cross the pad's vss bus;
#   - a vss pad has no such pin, so TopMetal1 runs onto its vss bus, 2 to
#     20 um into the pad.
# The link is at most 24 um wide, in the middle of the widest lane across
# the pad that no other net's top metal uses. Where it would cross the
# other net's ring on its own layer, it changes layer in the gap between
# ring and pad.

# The flow sources hooks inside a procedure
global block via_proto width_max

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The kit's rules want slits in TopMetal1 and TopMetal2 wider than 30 um
# (Slt.c), so a link is at most 24 um wide: with the widening below, of
# less than one spacing on each side, it stays under 30 um.
set lane_max   [expr {round(24.0 * $dbu)}]
set width_max  [expr {round(30.0 * $dbu)}]
set lane_min   [expr {round(10.0 * $dbu)}]
set clearance  [expr {round(2.0 * $dbu)}]
set bond_depth [expr {round(10.0 * $dbu)}]

# ---------------------------------------------------------------- geometry
# Each side has a depth axis d, from the core edge toward the pads, and a
# lateral axis t along the edge. A rectangle is {d1 d2 t1 t2}.
proc to_die {side core rect} {
  lassign $rect d1 d2 t1 t2
  switch $side {
    N {return [list $t1 [expr {[$core yMax] + $d1}] $t2 [expr {[$core yMax] + $d2}]]}
    S {return [list $t1 [expr {[$core yMin] - $d2}] $t2 [expr {[$core yMin] - $d1}]]}
    E {return [list [expr {[$core xMax] + $d1}] $t1 [expr {[$core xMax] + $d2}] $t2]}
    W {return [list [expr {[$core xMin] - $d2}] $t1 [expr {[$core xMin] - $d1}] $t2]}
  }
}

proc from_die {side core box} {
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch $side {
    N {return [list [expr {$y1 - [$core yMax]}] [expr {$y2 - [$core yMax]}] $x1 $x2]}
    S {return [list [expr {[$core yMin] - $y2}] [expr {[$core yMin] - $y1}] $x1 $x2]}
    E {return [list [expr {$x1 - [$core xMax]}] [expr {$x2 - [$core xMax]}] $y1 $y2]}
    W {return [list [expr {[$core xMin] - $x2}] [expr {[$core xMin] - $x1}] $y1 $y2]}
  }
}

# TopVia2 arrays are cut from the generate rule of one of pdngen's vias
set via_proto ""
foreach via [$block getVias] {
  if {[$via hasParams] && [[$via getBottomLayer] getName] eq "TopMetal1"
      && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set via_proto $via
    break
  }
}
if {$via_proto eq ""} {
  utl::error FLW 160 "No TopMetal1 to TopMetal2 via in the grid to copy."
}

proc via_array {swire x1 y1 x2 y2} {
  set params  [$::via_proto getViaParams]
  set cut_x   [$params getXCutSize]
  set cut_y   [$params getYCutSize]
  set pitch_x [expr {$cut_x + [$params getXCutSpacing]}]
  set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
  set margin_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set margin_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set columns [expr {($x2 - $x1 - 2 * $margin_x - $cut_x) / $pitch_x + 1}]
  set rows    [expr {($y2 - $y1 - 2 * $margin_y - $cut_y) / $pitch_y + 1}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 161 "No room for a via array in a pad link."
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set name "pad_link_via_${columns}x${rows}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::via_proto getViaGenerateRule]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  lappend ::link_vias [list [$swire getNet] $x1 $y1 $x2 $y2]
}

proc draw {swire side core layer rect} {
  lassign [to_die $side $core $rect] x1 y1 x2 y2
  if {$layer eq "via"} {
    via_array $swire $x1 $y1 $x2 $y2
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

# Ring segment of a net along a side, as {d1 d2}, with its layer
proc ring_segment {net side core} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lassign [from_die $side $core $box] d1 d2 t1 t2
      set length [expr {$side in {N S} ? [$core dx] : [$core dy]}]
      if {$d1 > 0 && $d2 < 35 * [[ord::get_db_block] getDbUnitsPerMicron] && $t2 - $t1 > $length} {
        return [list $d1 $d2 [$box getTechLayer]]
      }
    }
  }
  utl::error FLW 163 "No [$net getName] ring segment on side $side."
}

# ---------------------------------------------------------------- links
global link_vias
set link_vias {}
set links 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_([wsne])\d+$} [$inst getName] -> kind letter]} {
    continue
  }
  set side  [string toupper $letter]
  set net   [$block findNet [string toupper $kind]]
  set other [$block findNet [expr {$kind eq "vdd" ? "VSS" : "VDD"}]]
  lassign [from_die $side $core [$inst getBBox]] pad_near pad_far pad_t1 pad_t2

  # Nothing to do where a wire of the net already enters the pad
  set joined 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lassign [from_die $side $core $box] d1 d2 t1 t2
      if {$d2 > $pad_near && $d1 < $pad_far && $t2 > $pad_t1 && $t1 < $pad_t2} {
        set joined 1
      }
    }
  }
  if {$joined} {
    continue
  }

  # The pad's supply pin nearest the core, on TopMetal2 if it has one.
  # Local y runs from the outer edge (0) to the core side (pad height).
  set height [[$inst getMaster] getHeight]
  set pin_layer ""
  foreach mpin [[[$inst getMaster] findMTerm $kind] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2} || [$box yMin] < $bond_depth} {
        continue
      }
      if {$pin_layer eq "" || $layer eq "TopMetal2"} {
        set pin_layer $layer
        set pin_far [expr {$pad_near + $height - [$box yMin] - $clearance}]
        set pin_t1  [expr {$pad_t1 + min([$box xMin], [[$inst getMaster] getWidth] - [$box xMax])}]
        set pin_t2  [expr {$pad_t2 - min([$box xMin], [[$inst getMaster] getWidth] - [$box xMax])}]
      }
    }
  }
  if {$pin_layer eq ""} {
    utl::error FLW 162 "[$inst getName] has no top metal supply pin."
  }
  set link_layer [$tech findLayer $pin_layer]

  lassign [ring_segment $net $side $core] own_near own_far ring_layer
  lassign [ring_segment $other $side $core] other_near other_far
  set crosses [expr {$ring_layer eq $link_layer && $own_near < $other_near}]
  set bridge_layer [$tech findLayer [expr {$pin_layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]]

  # Widest lane across the pin that no other net's top metal uses
  set lanes [list [list [expr {$pin_t1 + $clearance}] [expr {$pin_t2 - $clearance}]]]
  set length [expr {$side in {N S} ? [$core dx] : [$core dy]}]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      lassign [from_die $side $core $box] d1 d2 t1 t2
      if {$d2 <= $own_near || $d1 >= $pin_far || $t2 - $t1 > $length} {
        continue
      }
      set next {}
      foreach lane $lanes {
        lassign $lane a b
        if {$t2 + $clearance <= $a || $t1 - $clearance >= $b} {
          lappend next $lane
          continue
        }
        if {$t1 - $clearance > $a} {
          lappend next [list $a [expr {$t1 - $clearance}]]
        }
        if {$t2 + $clearance < $b} {
          lappend next [list [expr {$t2 + $clearance}] $b]
        }
      }
      set lanes $next
    }
  }
  set best {0 0}
  foreach lane $lanes {
    if {[lindex $lane 1] - [lindex $lane 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $lane
    }
  }
  lassign $best t1 t2
  if {$t2 - $t1 < $lane_min} {
    utl::error FLW 165 "No free lane into [$inst getName]."
  }
  set middle [expr {($t1 + $t2) / 2}]
  set half   [expr {min($t2 - $t1, $lane_max) / 2}]
  set t1 [expr {$middle - $half}]
  set t2 [expr {$middle + $half}]

  # A strap of the same net that ends closer than the layer's spacing to
  # the link breaks TM2.b at the ring (0.02 um at u_pad_vdd_w0), so the
  # link is widened to abut it
  set spacing [$link_layer getSpacing]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $link_layer} {
        continue
      }
      lassign [from_die $side $core $box] d1 d2 s1 s2
      if {$d2 <= $own_near || $d1 >= $pin_far || $s2 - $s1 > $length} {
        continue
      }
      if {$s1 > $t2 && $s1 - $t2 < $spacing} {
        set t2 $s1
      }
      if {$s2 < $t1 && $t1 - $s2 < $spacing} {
        set t1 $s2
      }
    }
  }

  if {$t2 - $t1 >= $width_max} {
    utl::error FLW 167 "The link into [$inst getName] is [expr {($t2 - $t1) / double($dbu)}] um wide, 30 um or more."
  }

  set swire [odb::dbSWire_create $net ROUTED]
  if {!$crosses} {
    draw $swire $side $core $link_layer [list $own_near $pin_far $t1 $t2]
    if {$ring_layer ne $link_layer} {
      draw $swire $side $core via [list $own_near $own_far $t1 $t2]
    }
  } else {
    set gap_near [expr {$other_far + $clearance}]
    draw $swire $side $core $link_layer [list $gap_near $pin_far $t1 $t2]
    draw $swire $side $core $bridge_layer [list $own_near $pad_near $t1 $t2]
    draw $swire $side $core via [list $own_near $own_far $t1 $t2]
    draw $swire $side $core via [list $gap_near $pad_near $t1 $t2]
  }
  incr links
}
utl::info FLW 164 "$links core supply pads joined to the core ring."

# ---------------------------------------------------------------- strap vias under the links
# Where a strap of the net meets the ring inside a link, pdngen's TopVia2
# array at that crossing stands within the cut spacing of the link's array
# (TV2.b, about 30 cuts a pad). The link's array joins strap, link and ring
# there, so the strap's own array is removed.
set cut_spacing [[$tech findLayer TopVia2] getSpacing]
set removed 0
foreach link $link_vias {
  lassign $link net x1 y1 x2 y2
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [string match pad_link_via_* [$via getName]]
          || [[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box xMax] + $cut_spacing > $x1 && [$box xMin] - $cut_spacing < $x2
          && [$box yMax] + $cut_spacing > $y1 && [$box yMin] - $cut_spacing < $y2} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 166 "$removed strap vias removed under the pad links."
