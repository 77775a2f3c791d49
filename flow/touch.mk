# ---------------------------------------------------------------------------
# touch.mk  hold touch-up after the post-route ECO
# ---------------------------------------------------------------------------

# Included by the Makefile after eco.mk, whose settings it reuses. The
# ECO's routing can redraw clock wires next to the nets that it changed. In
# run E5 a group trunk came 0.37 ns earlier and left -0.248 ns of hold
# between groups at the slow corner. This stage repairs hold once more on
# the ECO's routed extraction, slow corner first, then fast, and routes the
# few nets that it changes.
TOUCH_OUTPUT       = $(RESULTS)/5_5_touch.odb
TOUCH_OUTPUT_SPEF  = $(RESULTS)/5_5_touch.spef
TOUCH_SLOW         = $(RESULTS)/5_5_touch_slow.odb
TOUCH_SPLIT        = $(RESULTS)/5_5_split.odb
TOUCH_FILES        = flow/touch.mk flow/scan_split.tcl flow/touch_repair.tcl $(ECO_FILES)

# A larger margin than the ECO's, since this routing can move the clocks
# again, though far less, with only the touched nets rerouted
TOUCH_HOLD_MARGIN ?= 0.08
