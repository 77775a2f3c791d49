# ---------------------------------------------------------------------------
# floorplan.mk  floorplan, pad ring and grid settings of oboe_vtx
# ---------------------------------------------------------------------------

# Outline fixed from 52% utilization over the L (floorplan derivation).
# The core origin leaves a 35 um gap, the 180 um pad, the 70 um bond pad
# and 70 um for the seal ring on each side.
export CORE_AREA = 355.20 355.32 3909.60 3556.98
export DIE_AREA  = 0 0 4265 3913

export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL       = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL  = $(FLOW_DIR)/pad_links.tcl

export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 70

