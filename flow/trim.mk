# ---------------------------------------------------------------------------
# trim.mk  shift group clock trim settings of oboe_vtx
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- files
TRIM_INPUT         = $(RESULTS)/5_route.odb
TRIM_INPUT_SPEF    = $(RESULTS)/5_4_route.spef
TRIM_FILES         = flow/trim.mk flow/clock_trim.tcl flow/sram_trim.tcl flow/clock_tree.tcl flow/extract.tcl \
                     flow/cut_resistance.tcl flow/route_layers.tcl constraints/shift.sdc constraints/func.sdc

# ---------------------------------------------------------------- window
# Each shift group is trimmed to a window of 0.45 ns on the routed
# extraction, which leaves 0.15 ns of the 0.6 ns for the repairs and the
# final routing that follow. One round on R3's routed database took the
# groups from 0.94-1.07 ns to 0.52-0.69 ns, since a new cell's routed delay
# differs from its estimate, so a second round trims what the first left.
TRIM_WINDOW       ?= 0.45
TRIM_ROUNDS       ?= 2

# ---------------------------------------------------------------- SRAM lead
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
