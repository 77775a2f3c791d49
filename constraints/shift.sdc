# ---------------------------------------------------------------------------
# shift.sdc  scan shift mode constraints of oboe_vtx
# ---------------------------------------------------------------------------

# ============================================================ mode

# Shift holds both test pins high: the clock muxes select the group clocks,
# the slot counter opens one group gate in each clk cycle and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through every shift, because in test mode a
# low reset clears the chains directly.
set_case_analysis 1 [get_ports rst_n]

# ============================================================ clk

# The tester drives clk at 100 MHz. Only the slot counter and the gate
# latches run on it directly.
create_clock -name clk -period 10.0 [get_ports clk]

# ============================================================ shift clocks

# Group g receives every fourth clk pulse, the one in slot g, through its own
# gate. Each shift clock is created on its gate's output and rises 10 ns
# after the one before.
foreach group {0 1 2 3} {
    set gate_pin [get_pins -hierarchical *u_clk_rst?u_group_gate${group}?u_cell/GCLK]
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
    create_generated_clock -name shift_clk$group -source [get_ports clk] -edges $edges $gate_pin
}

# ============================================================ every clock

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ board

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================ ports by group

# Every port is timed on the shift clock of the group that it serves, 10 ns
# each way. Inputs change after the falling edge of the group's pulse, so
# that the falling-edge flops at the chain heads see them settled. Chain c
# takes link_data[c] and drives out_data0[c] (c < 4) or out_data1[c - 4],
# and belongs to group c / 2.
foreach chain {0 1 2 3 4 5 6 7} {
    set group [expr {$chain / 2}]
    set bus [expr {$chain < 4 ? "out_data0" : "out_data1"}]
    set scan_in [get_ports "link_data\[$chain\]"]
    set scan_out [get_ports "$bus\[[expr {$chain % 4}]\]"]
    set_input_delay -clock shift_clk$group -clock_fall -max 10.0 $scan_in
    set_input_delay -clock shift_clk$group -clock_fall -min 0.0 $scan_in
    set_output_delay -clock shift_clk$group -max 10.0 $scan_out
    set_output_delay -clock shift_clk$group -min 0.0 $scan_out
}

# Group 0: link capture and strobe synchronizer
set group0_inputs [get_ports {link_ctl[*] sym_strobe}]
for {set bit 8} {$bit < 24} {incr bit} {
    lappend group0_inputs [get_ports "link_data\[$bit\]"]
}
set_input_delay -clock shift_clk0 -clock_fall -max 10.0 $group0_inputs
set_input_delay -clock shift_clk0 -clock_fall -min 0.0 $group0_inputs

# Group 2: output registers and forwarded clocks
set group2_outputs [get_ports {out_clk0 out_clk1}]
for {set bit 4} {$bit < 14} {incr bit} {
    lappend group2_outputs [get_ports "out_data0\[$bit\]"] [get_ports "out_data1\[$bit\]"]
}
set_output_delay -clock shift_clk2 -max 10.0 $group2_outputs
set_output_delay -clock shift_clk2 -min 0.0 $group2_outputs

# Group 3: register ring
set_input_delay -clock shift_clk3 -clock_fall -max 10.0 [get_ports {ring_frame ring_in}]
set_input_delay -clock shift_clk3 -clock_fall -min 0.0 [get_ports {ring_frame ring_in}]
set_output_delay -clock shift_clk3 -max 10.0 [get_ports ring_out]
set_output_delay -clock shift_clk3 -min 0.0 [get_ports ring_out]

# ============================================================ between groups

# The flop's D setup check has no scan-enable condition, so a functional path
# from one group to the next would be timed in 10 ns. Nothing is captured on
# such a path in shift: scan_en deselects every D input and holds the macros
# and clock-gate enables, and no chain crosses a group. Two cycles keep a
# bound on these paths, and the hold check stays at its own edge.
# scripts/check_scan.py proves both structural facts on the final database:
# every chained flop takes SCE from the scan_en pad, and every chain stays
# inside one group. scripts/chain_sim.sh shifts patterns through every chain
# of the final netlist with scan_en high and compares each unloaded bit, so
# a flop that took its D input in shift fails it.
foreach group {0 1 2 3} {
    set others [get_clocks [lsearch -all -inline -not {shift_clk0 shift_clk1 shift_clk2 shift_clk3} shift_clk$group]]
    set_multicycle_path 2 -setup -from [get_clocks shift_clk$group] -to $others
    set_multicycle_path 1 -hold -from [get_clocks shift_clk$group] -to $others
}
