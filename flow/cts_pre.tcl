# ---------------------------------------------------------------------------
# cts_pre.tcl  clock pins held off the tree builder
# ---------------------------------------------------------------------------

# The SRAM clock pins must run 1.0 to 1.4 ns ahead of the flops that face
# them, and the test clock muxes' group inputs must run ahead of their group
# by the delay of the tree below the mux. The tree builder balances every
# sink, so these pins are disconnected here and tapped from the built tree
# in the post hook. Each is recorded as instance, pin and net.
global early_pins held_cells

set block [ord::get_db_block]
set early_pins {}
set held_cells {}

proc hold_off {inst pin} {
  global early_pins
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 200 "[$inst getName]/$pin has no net."
  }
  lappend early_pins [list [$inst getName] $pin [$net getName]]
  $iterm disconnect
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match RM_IHPSG13_* $master]} {
    hold_off $inst A_CLK
  } elseif {[regexp {u_clk_rst[./]u_(link|ring|sample)_mux[./]u_cell$} $name]} {
    hold_off $inst A1
  }
}

# Clock gates and the clock muxes and OR gates stay where the floorplan put
# them. The tree builder otherwise moves a gate to the middle of its sinks
# and clones it for each distant cluster, which splits a group clock over
# several gates and makes the constraints' pin patterns match twice.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?lgcp_} $master] ||
      [regexp {u_clk_rst[./]u_(link|ring|sample)_mux[./]u_cell$|u_clk_rst[./]u_(sample|fwd)_or[./]u_cell$} \
         [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_cells [$inst getName]
    }
  }
}

utl::info FLW 201 "[llength $early_pins] clock pins held off the tree builder,\
  [llength $held_cells] clock cells held in place."

# ============================================================ link_clk sinks

# The link_clk tree runs along the west edge, within 1.5 ns of insertion
# at the slow corner (Oboe-VTX Design Review, B5). The tree builder spans
# the bounding box of its sinks, so one register left in the middle of the
# die deepens the whole tree: in run R3 the placer put the link-domain
# reset synchronizer of u_clk_rst 1.55 mm east of the link mux, beside the
# soft-reset logic that drives its reset pin, and the tree grew from R2's
# 1.25 ns to 2.28 ns below the mux. Registers on the mux output more than
# 1,000 um from the mux are moved beside it, with the tie cells that feed
# only them; the stock stage legalizes them after the tree.
set link_mux [$block findInst u_core.u_clk_rst.u_link_mux.u_cell]
if {$link_mux eq "NULL"} {
  utl::error FLW 202 "The link clock mux u_core.u_clk_rst.u_link_mux.u_cell is missing."
}
lassign [$link_mux getLocation] mux_x mux_y
set link_reach [expr {1000 * [$block getDbUnitsPerMicron]}]
set moved 0
set link_net [[$link_mux findITerm X] getNet]
foreach iterm [$link_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $link_mux || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $mux_x) + abs($y - $mux_y) <= $link_reach} {
    continue
  }
  # Beside the mux, a row apart for each moved register
  set new_x [expr {$mux_x + 20000}]
  set new_y [expr {$mux_y + 3780 * $moved}]
  $inst setLocation $new_x $new_y
  utl::info FLW 203 [format "link_clk register %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
        $driver setLocation [expr {$new_x - 5000}] $new_y
      }
    }
  }
  incr moved
}
utl::info FLW 204 "$moved link_clk registers moved beside the link mux."
