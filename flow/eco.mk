# ---------------------------------------------------------------------------
# eco.mk  post-route timing ECO settings of oboe_vtx
# ---------------------------------------------------------------------------

# Included by the Makefile, whose paths and ORFS_VAR it uses. The stage reads
# the routed chip and writes 5_4_eco.odb with its SPEF beside it. The final
# stage starts from that database.
ECO_INPUT          = $(RESULTS)/5_route.odb
ECO_OUTPUT         = $(RESULTS)/5_4_eco.odb
ECO_REPORT         = $(REPORTS)/5_4_eco.rpt
ECO_FILES          = flow/eco.mk flow/eco.tcl flow/route_layers.tcl flow/eco_test_pins.tcl flow/extract.tcl \
                     flow/eco_test_edit.tcl flow/clock_trim.tcl flow/clock_tree.tcl \
                     constraints/shift.sdc constraints/capture.sdc
ECO_TEST_PINS      = $(RESULTS)/5_4_test_pins.txt
ECO_INPUT_SPEF     = $(RESULTS)/5_4_route.spef
ECO_SLOW           = $(RESULTS)/5_4_eco_slow.odb
ECO_TRIM           = $(RESULTS)/5_4_trim$(ECO_TRIM_ROUNDS).odb
ECO_TRIM_SPEF      = $(RESULTS)/5_4_trim$(ECO_TRIM_ROUNDS).spef
ECO_SLOW_REPORT    = $(REPORTS)/5_4_eco_slow.rpt

# ---------------------------------------------------------------- clock trim
# Each shift group is trimmed to a window of 0.45 ns on the routed
# extraction, which leaves 0.15 ns of the 0.6 ns for the repairs and the
# final routing that follow. One round on R3's routed database took the
# groups from 0.94-1.07 ns to 0.52-0.69 ns, since a new cell's routed delay
# differs from its estimate, so a second round trims what the first left.
ECO_TRIM_WINDOW   ?= 0.45
ECO_TRIM_ROUNDS   ?= 2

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
