# ---------------------------------------------------------------------------
# place.mk  placement settings of oboe_vtx
# ---------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export DONT_BUFFER_PORTS = 1

# The placer's congestion estimate counts the SRAMs' Metal1 to Metal4
# blockage against every net that spans them and reports a quarter of the
# tiles overflowed, while a global route of the same placement overflows
# nowhere. Routability mode only inflates cells for it, so it stays off.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven mode runs with the scan pins still unconnected before the
# chains are stitched: those pins start and end no path.
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place.tcl
