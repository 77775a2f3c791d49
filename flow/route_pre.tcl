# ---------------------------------------------------------------------------
# route_pre.tcl  routing layers and diodes at the hardened blocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- layers
source [file dirname [info script]]/route_layers.tcl

# ---------------------------------------------------------------- hardened block diodes
# The kit's rules count a gate's antenna ratio on the GDS, with the metal and
# the gates inside the SRAMs and pads, and a driver or diode counts only from
# the metal that joins it. Neither an SRAM's wire inside the macro (up to
# 41% of the limit) nor the driver behind a pad's or an SRAM's output pin is
# seen by check_antennas or repaired by repair_antennas. So, before the first
# route, a diode goes in the row nearest to each input pin of an SRAM or pad
# and beside each gate that an SRAM or pad output drives, and it protects
# the net whatever the router does. Diodes cannot join a dont_touch net
# (ODB-0373), so such a net is released for the connection. The flow
# sources this hook inside a procedure, so the procedures below share
# their variables as globals.
global block core diode_master diode_dx diode_dy
set block [ord::get_db_block]
set core  [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_dx [$diode_master getWidth]
set diode_dy [$diode_master getHeight]
set diodes_in  0
set diodes_out 0

proc hardened {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

proc add_diode {name net x y} {
  set core $::core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $::diode_dx)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $::diode_dy)}]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set cell [odb::dbInst_create $::block $::diode_master $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $net setDoNotTouch $held
}

foreach inst [$block getInsts] {
  if {![hardened $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$iterm getIoType] {
      INPUT {
        lassign [$iterm getAvgXY] found x y
        add_diode "block_in_diode_$diodes_in" $net $x $y
        incr diodes_in
      }
      OUTPUT {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink getIoType] ne "INPUT" || [hardened $gate]
              || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lassign [$sink getAvgXY] found x y
          add_diode "block_out_diode_$diodes_out" $net $x $y
          incr diodes_out
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 230 "$diodes_in diodes on SRAM and pad inputs, $diodes_out beside the gates that SRAM and pad outputs drive"
