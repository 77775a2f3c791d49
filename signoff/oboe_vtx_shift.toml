# ---------------------------------------------------------------------------
# oboe_vtx_shift.toml  shift-mode power and static drop of the chip
# ---------------------------------------------------------------------------

# Run with --only power,ir. The views, corners, modes and macros are those
# of oboe_vtx.toml, whose [power] table takes the functional workload.
include = "signoff/oboe_vtx.limits.toml"
design  = "design.json"

# ============================================================ views

[files]
synth = "build/flow/results/ihp-sg13g2/oboe_vtx/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/oboe_vtx/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/oboe_vtx/base/6_final.gds"

# ============================================================ corners

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================ modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ============================================================ macros

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================ power

# The bench's shift_power run keeps test mode and clk at 10 ns from its first
# edge to its last, with link_clk and ring_clk low, since the group clocks
# replace them. The window is its last 1,024 pulses, after every chain is
# full of random data. The feed points are those of oboe_vtx.toml, printed
# by scripts/power_sources.py, and the two files must carry the same lines.
[power]
mode     = "shift"
workload = "test=shift_power"
from_ns  = "shift_power_from_ns"
to_ns    = "shift_power_to_ns"
sources.VDD = [["TopMetal2",  3963.25,  1973.25], ["TopMetal2",   412.00,  3611.25],
               ["TopMetal2",  3335.00,  3611.25], ["TopMetal2",  2133.00,   301.75],
               ["TopMetal2",   301.75,   439.25], ["TopMetal2",   301.75,  3564.25]]
sources.VSS = [["TopMetal2",  3955.00,   653.65], ["TopMetal2",  3955.00,  3272.66],
               ["TopMetal1",  1701.30,  3602.00], ["TopMetal1",   355.50,   311.00],
               ["TopMetal1",  3892.50,   311.00], ["TopMetal2",   310.00,  1046.65]]
