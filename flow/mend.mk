# ---------------------------------------------------------------------------
# mend.mk  settings of the slew mend stage (flow/mend.tcl)
# ---------------------------------------------------------------------------

# Included by the Makefile after sram_trim.mk and touch.mk. The stage reads
# the last SRAM round's database and writes the func output stage's input.
MEND_FILES   = flow/mend.mk flow/mend.tcl flow/cut_resistance.tcl flow/route_layers.tcl
MEND_INPUT   = $(SRAM_LAST_OUTPUT)
MEND_OUTPUT  = $(RESULTS)/5_6_mend.odb

# ---------------------------------------------------------------- bars
# Sign-off's limits, and the bars under them at which a pin is mended:
#   - SRAM inputs: the Liberty limit of all three SRAM views is 0.5952 ns
#     at the slow corner. Flow run R17's last database had one pin at
#     0.709 ns and fifteen more between 0.515 and 0.595 ns. The bar of
#     0.50 ns keeps 0.095 ns for the routing of the last hold pass.
#   - pad inputs on the core side: the slow Liberty's limit is 1.2 ns (the
#     library's default) or more; the bar is 1.0 ns.
#   - register and macro clock pins: sign-off's limit is 150 ps at the
#     typical corner. The bar of 140 ps is the touch stage's.
# On R17's database the flow's extraction gives the same slews as
# sign-off's to 0.1 ps at these pins, so the bars need no margin for the
# extraction itself.
MEND_MACRO_SLEW   ?= 0.50
MEND_PAD_SLEW     ?= 1.0
MEND_CLOCK_SLEW   ?= 0.140
MEND_CLOCK_LIMIT  ?= 0.150

# A diode stands beside the pin that it guards, moved by legalisation up to
# 41.9 um in R17. The diodes within this Manhattan distance of the pins that
# a buffer takes go with them to its net.
MEND_DIODE_REACH  ?= 50

MEND_ENV = MEND_INPUT=$(MEND_INPUT) MEND_OUTPUT=$(MEND_OUTPUT) MEND_SDC=$(abspath $(FLOW_SDC)) \
           MEND_MACRO_SLEW=$(MEND_MACRO_SLEW) MEND_PAD_SLEW=$(MEND_PAD_SLEW) \
           MEND_CLOCK_SLEW=$(MEND_CLOCK_SLEW) MEND_CLOCK_LIMIT=$(MEND_CLOCK_LIMIT) \
           MEND_DIODE_REACH=$(MEND_DIODE_REACH)
