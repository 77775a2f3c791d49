# ---------------------------------------------------------------------------
# pdn.tcl  core and SRAM power grid fed from the pad ring
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Metal1 rails under the rows, TopMetal1 straps north-south and TopMetal2
# straps east-west. The ring sits in the gap between core and pads and is
# joined on TopMetal2 to the twelve core supply pads only, since the signal
# pads carry their vdd and vss buses on lower layers.
# The two 10 um rings are 5 um apart: the kit's rule TM2.bR asks 5 um
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um,
# and TopMetal1 keeps the same spacing so that the corners meet. The inner
# ring is 4 um off the core, so the outer ring ends 29 um from the core and
# leaves 6 um to the pads, where the pad links change layer.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {4.0 4.0} \
  -connect_to_pads -connect_to_pad_layers TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 \
  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 6.0 \
  -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are Metal4 stripes that the core
# grid never touches. Metal5 straps run east-west across each macro, over
# its stripes, and climb to the TopMetal1 straps above. VDD! covers only the
# 38.8 um periphery band at the pin edge, so the 30 um strap pitch puts a
# VDD strap on it in either orientation.
define_pdn_grid -name sram_grid -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
          RM_IHPSG13_1P_512x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 13.0 \
  -pitch 30.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
