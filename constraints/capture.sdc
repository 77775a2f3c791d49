# ---------------------------------------------------------------------------
# capture.sdc  scan capture mode constraints of oboe_vtx
# ---------------------------------------------------------------------------

# ============================================================ mode

# Capture holds test_mode high and scan_en low: the clock muxes select the
# group clocks, all four group gates are open and every flop takes its
# functional input on one pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================ clk

# The capture pulse is one pulse of the 100 MHz tester clock, 5 ns high, in
# a 40 ns cycle. In test mode every flop runs on clk, the link, ring and
# sample domains included.
create_clock -name clk -period 40.0 -waveform {0 5} [get_ports clk]

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ board

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================ ports

# Every port is timed on clk, 10 ns each way, rst_n and sym_strobe included,
# since the tester drives them in step with the pulse. Inputs change after
# the falling edge of the pulse, as in shift.
set clocked_inputs [get_ports {link_data[*] link_ctl[*] ring_frame ring_in rst_n sym_strobe}]
set_input_delay -clock clk -clock_fall -max 10.0 $clocked_inputs
set_input_delay -clock clk -clock_fall -min 0.0 $clocked_inputs

set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
