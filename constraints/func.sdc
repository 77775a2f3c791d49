# ---------------------------------------------------------------------------
# func.sdc  functional mode constraints of oboe_vtx
# ---------------------------------------------------------------------------

# ============================================================ mode

# The test pins are static in functional use: every clock mux selects its
# functional clock, the group gates stay open and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================ clk

create_clock -name clk -period 11.322 [get_ports clk]

# Sample clock divider
# The divide-by-5 clock is the OR of a rising-edge and a falling-edge flop, so
# it rises on a clk rising edge and falls 2.5 cycles later. It is created on
# the OR gate, because the tree builder fails on a clock at a flop's output.
set sample_pin [get_pins -hierarchical *u_clk_rst?u_sample_or?u_cell/X]
create_generated_clock -name sample_clk -source [get_ports clk] -edges {1 6 11} $sample_pin

# Forwarded clock
# The same waveform 1.5 clk cycles later, made by a second flop pair and OR
# gate. Its name puts it under the specification's sample_clk limits.
set forward_pin [get_pins -hierarchical *u_clk_rst?u_fwd_or?u_cell/X]
create_generated_clock -name sample_clk_fwd -source [get_ports clk] -edges {4 9 14} $forward_pin

create_generated_clock -name out_clk0 -source $forward_pin -master_clock sample_clk_fwd \
    -divide_by 1 [get_ports out_clk0]
create_generated_clock -name out_clk1 -source $forward_pin -master_clock sample_clk_fwd \
    -divide_by 1 [get_ports out_clk1]

# ============================================================ link_clk

create_clock -name link_clk -period 22.644 [get_ports link_clk]

# ============================================================ ring_clk

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# ============================================================ every clock

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ board

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================ link interface

# Each word is valid 3 ns either side of its link_clk edge, so it changes
# between 3.0 ns after one edge and 8.322 ns after it (3 ns before the next).
set link_inputs [get_ports {link_data[*] link_ctl[*]}]
set_input_delay -clock link_clk -max 8.322 $link_inputs
set_input_delay -clock link_clk -min 3.0 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 8.322 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 3.0 -add_delay $link_inputs

# ============================================================ output buses

# Each bus is valid 12 ns before either edge of its forwarded clock
set bus0 [get_ports {out_data0[*]}]
set_output_delay -clock out_clk0 -max 12.0 $bus0
set_output_delay -clock out_clk0 -min 0.0 $bus0
set_output_delay -clock out_clk0 -clock_fall -max 12.0 -add_delay $bus0
set_output_delay -clock out_clk0 -clock_fall -min 0.0 -add_delay $bus0

set bus1 [get_ports {out_data1[*]}]
set_output_delay -clock out_clk1 -max 12.0 $bus1
set_output_delay -clock out_clk1 -min 0.0 $bus1
set_output_delay -clock out_clk1 -clock_fall -max 12.0 -add_delay $bus1
set_output_delay -clock out_clk1 -clock_fall -min 0.0 -add_delay $bus1

# ============================================================ register ring

set ring_inputs [get_ports {ring_frame ring_in}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# ============================================================ asynchronous inputs

# rst_n and sym_strobe follow no clock: the reset is released and the strobe
# sampled through synchronizers. Bound the pin-to-register delay to one core
# period and drop the hold check, which means nothing for an asynchronous
# edge.
set async_inputs [get_ports {rst_n sym_strobe}]
set_max_delay 11.322 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ============================================================ crossings

# link_clk and clk: FIFO Gray pointers, FIFO words, the FIFO reset, the ready
# and overflow flags. Bound each path to one core period, clock latency left
# out, so that the bits of a pointer arrive within one step of each other.
# The hold check between unrelated clocks means nothing.
set_max_delay 11.322 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_max_delay 11.322 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]

# ring_clk and clk: the request and acknowledge toggles and the words that
# they hold still. Bound each path to one core period, clock latency left
# out. The hold check between unrelated clocks means nothing.
set_max_delay 11.322 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 11.322 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ============================================================ scan inputs

# link_data[7:0] also reach the scan inputs of the chain heads, each through
# an AND gate with test_mode that scan stitching adds (flow/scan_stitch.tcl).
# With test_mode held low above, those inputs are constants in this mode, so
# no path runs from the link pads into them and no exception is needed.
# scripts/check_scan.py checks the gate on every chain.
