# ---------------------------------------------------------------------------
# func_out.mk  settings of the func output stage (flow/func_out.tcl)
# ---------------------------------------------------------------------------

# Included by the Makefile after mend.mk. The stage reads the slew mend
# stage's database and writes the last hold pass's input.
FUNC_OUT_FILES   = flow/func_out.mk flow/func_out.tcl flow/cut_resistance.tcl flow/route_layers.tcl
FUNC_OUT_INPUT  ?= $(MEND_OUTPUT)
FUNC_OUT_OUTPUT  = $(RESULTS)/5_6_func.odb

# ---------------------------------------------------------------- bars
# Sign-off's limit is a func setup slack of at least 0 at every output pin
# at the slow corner. After this stage only the last hold pass routes again,
# and it changes only the nets that it gives delay cells. The bar keeps
# 0.10 ns for that routing and the filler gaps.
# A pin that the stage does not mend stays above the bar and may lose at
# most 0.05 ns, to the router's redrawing of wires beside the new ones. In
# run R20 the stage's routing added 1.4 fF to the net of the xnor2_1 that
# drives out_data0[4]'s pad buffer, which lost 0.017 ns there (0.661 to
# 0.644 ns); the other output pins lost up to 0.009 ns.
FUNC_OUT_BAR       ?= 0.10
FUNC_OUT_KEEP      ?= 0.05
# A driver under 0.30 ns of slew gains too little from a buffer; a path to a
# pin under the bar with no slower driver stops the stage.
FUNC_OUT_SLEW      ?= 0.30
FUNC_OUT_CAP_SCALE ?= $(ECO_SLOW_CAP_SCALE)
# Scan chains, each ending on an output bus pin (flow/scan_stitch.tcl)
FUNC_OUT_CHAINS    ?= 8

FUNC_OUT_ENV = FUNC_OUT_INPUT=$(FUNC_OUT_INPUT) FUNC_OUT_OUTPUT=$(FUNC_OUT_OUTPUT) \
               FUNC_OUT_BAR=$(FUNC_OUT_BAR) FUNC_OUT_KEEP=$(FUNC_OUT_KEEP) \
               FUNC_OUT_SLEW=$(FUNC_OUT_SLEW) FUNC_OUT_CAP_SCALE=$(FUNC_OUT_CAP_SCALE) \
               FUNC_OUT_CHAINS=$(FUNC_OUT_CHAINS)
