# ---------------------------------------------------------------------------
# eco.mk  post-route timing ECO settings of oboe_vtx
# ---------------------------------------------------------------------------

# Included by the Makefile, whose paths and ORFS_VAR it uses. The stage reads
# the trimmed chip and writes 5_4_eco.odb with its SPEF beside it. The final
# stage starts from that database.
ECO_INPUT          = $(TRIM_OUTPUT)
ECO_OUTPUT         = $(RESULTS)/5_4_eco.odb
ECO_REPORT         = $(REPORTS)/5_4_eco.rpt
ECO_FILES          = flow/eco.mk flow/eco.tcl flow/cut_resistance.tcl flow/route_layers.tcl flow/eco_test_pins.tcl \
                     flow/eco_test_edit.tcl constraints/shift.sdc constraints/capture.sdc
ECO_TEST_PINS      = $(RESULTS)/5_4_test_pins.txt
ECO_SLOW           = $(RESULTS)/5_4_eco_slow.odb
ECO_SLOW_REPORT    = $(REPORTS)/5_4_eco_slow.rpt

# ---------------------------------------------------------------- parasitics
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. Each pass reads its corner's scaling, and the
# test-mode pins are measured on copies of the trimmed SPEF scaled alike.
ECO_SLOW_CAP_SCALE ?= 1.12
ECO_FAST_CAP_SCALE ?= 0.88

# Drivers whose extracted slew at the slow corner exceeds 1.0 ns, 40% of
# the Liberty limit, get a buffer beside them in the slow pass. On R4's
# trimmed chip 794 drivers were above 1.2 ns. The worst net traced there
# ran round a macro row, with 2.66 mm of wire for 0.44 mm between its pins.
ECO_LONG_SLEW     ?= 1.0

# ---------------------------------------------------------------- margins
# Hold is repaired to 0.05 ns. Hold buffers, old and new, stay under 8% of
# the standard-cell area, well inside the specification's 10%. Where the
# router redraws a clock wire beside a repaired net, a clock pin's arrival
# that moves by more than 0.010 ns, a fifth of the hold margin, is named in
# the log.
ECO_HOLD_MARGIN   ?= 0.05
ECO_SETUP_MARGIN  ?= 0.0

# Hold repair runs at the fast corner alone, where a path takes about half
# its slow delay. A delay cell goes only where the fast setup slack stays
# above half the period, so that the slow corner keeps its setup.
ECO_HOLD_SETUP_MARGIN ?= 6.0
ECO_HOLD_AREA_CAP ?= 8
ECO_CLOCK_DRIFT   ?= 0.010
ECO_ANTENNA_ROUNDS ?= 3

# Each session loads one corner. With both, the sample clock gets the slow
# corner's latency up to its divider at the fast one too, which hides hold
# misses of paths that it launches and shows others that are not there.
# Run R3 repaired the fast corner alone and left -0.297 ns of hold at SRAM
# data pins and a 2.8 mm net with 6.3 ns of slew at the slow corner. At the
# slow corner hold repair keeps 0.05 ns of setup slack.
ECO_CORNERS       ?= fast
ECO_SLOW_HOLD_SETUP ?= 0.05

# Test-mode pins that the clock tree stage left short of hold or removal
# get more delay cells here, measured on the routed chip, counted to
# 0.3 ns of slack.
ECO_TEST_MARGIN   ?= 0.25
ECO_TEST_SETTLE   ?= 0.30

# ---------------------------------------------------------------- environment
# FLOW_ENV gives RESULTS, REPORTS and SLOW_LIB_FILES. The rest comes from the
# ORFS configuration, so that the stage reads the views and cells that the
# other stages read.
ECO_ENV = ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) ECO_REPORT=$(ECO_REPORT) \
          ECO_SDC=$(abspath $(FLOW_SDC)) ECO_ROUTE_TCL=$(abspath flow/route_layers.tcl) \
          ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
          ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) \
          ECO_HOLD_AREA_CAP=$(ECO_HOLD_AREA_CAP) ECO_CLOCK_DRIFT=$(ECO_CLOCK_DRIFT) \
          ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_THREADS=$(NUM_CORES) \
          CORNERS=$(ECO_CORNERS) \
          FAST_LIB_FILES=$(call ORFS_VAR,FAST_LIB_FILES) \
          FILL_CELLS=$(call ORFS_VAR,FILL_CELLS) \
          DONT_USE_CELLS=$(call ORFS_VAR,DONT_USE_CELLS) \
          RCX_RULES=$(call ORFS_VAR,RCX_RULES)
