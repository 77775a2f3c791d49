# ---------------------------------------------------------------------------
# route.mk  routing and fill settings of oboe_vtx
# ---------------------------------------------------------------------------

# Layer adjustments, pad diodes and the routing layers are set right
# before global routing, so that the placer never sees them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# No repair at global route. With both corners in one session the sample
# clock takes the slow latency up to its divider at the fast corner too, so
# repair chased hold misses of -6.1 ns at the out_ddr scan inputs that the
# one-corner sign-off sessions do not have, ten endpoints every four
# minutes. Slew, capacitance, setup and hold are repaired on the routed
# database in the ECO stage, one corner at a time.
export SKIP_INCREMENTAL_REPAIR = 1

# Global route clears its overflow in rip-up rounds. In run R7 the 30 stock
# rounds took it from 4,403 overflowed edges, round the twiddle macro and
# the coefficient stack, down to 2, so it gets 50.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Decap cells break Metal1 spacing (M1.b), so the rows get plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Slack by corner and the clock figures, in the global route session
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/stage_report.tcl
export REPORT_STAGE          = 5_1_grt
