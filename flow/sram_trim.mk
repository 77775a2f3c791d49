# ---------------------------------------------------------------------------
# sram_trim.mk  SRAM clock lead trim settings of oboe_vtx
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- files
SRAM_TRIM_FILES    = flow/sram_trim.mk flow/sram_trim.tcl flow/clock_tree.tcl flow/cut_resistance.tcl \
                     flow/route_layers.tcl constraints/func.sdc

# ---------------------------------------------------------------- window
# After the group rounds, the SRAM clock pins and their facing flops are
# trimmed toward the 1.0 to 1.4 ns lead in func. The window keeps 0.05 ns
# at each end for the ECO and the final routing. A macro's routed delay
# overshot its estimate by up to 0.1 ns in one round on R11's database
# (leads 0.912 to 1.394 ns after it), so the trim now centres each macro's
# leads in the window where their spread allows and aims its delay 0.1 ns
# short of the plan (flow/sram_trim.tcl), and a second round follows.
SRAM_LEAD_LOW     ?= 1.05
SRAM_LEAD_HIGH    ?= 1.35
SRAM_TRIM_ROUNDS  ?= 2

TRIM_OUTPUT        = $(RESULTS)/5_4_trim_sram$(SRAM_TRIM_ROUNDS).odb
TRIM_OUTPUT_SPEF   = $(RESULTS)/5_4_trim_sram$(SRAM_TRIM_ROUNDS).spef
