# ---------------------------------------------------------------------------
# trim.mk  shift group clock trim settings of oboe_vtx
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- files
TRIM_INPUT         = $(RESULTS)/5_route.odb
TRIM_INPUT_SPEF    = $(RESULTS)/5_4_route.spef
TRIM_FILES         = flow/trim.mk flow/clock_trim.tcl flow/clock_tree.tcl flow/extract.tcl \
                     flow/cut_resistance.tcl flow/route_layers.tcl constraints/shift.sdc

# ---------------------------------------------------------------- window
# Each shift group is trimmed to a window of 0.45 ns on the routed
# extraction, which leaves 0.15 ns of the 0.6 ns for the repairs and the
# final routing that follow. One round on R3's routed database took the
# groups from 0.94-1.07 ns to 0.52-0.69 ns, since a new cell's routed delay
# differs from its estimate, so a second round trims what the first left.
TRIM_WINDOW       ?= 0.45
TRIM_ROUNDS       ?= 2

GROUP_TRIM_OUTPUT  = $(RESULTS)/5_4_trim$(TRIM_ROUNDS).odb
GROUP_TRIM_SPEF    = $(RESULTS)/5_4_trim$(TRIM_ROUNDS).spef
