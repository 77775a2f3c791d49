# ---------------------------------------------------------------------------
# Makefile  build flow of the Oboe-VTX chip
# ---------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- settings
FLOW_WORK  ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC   ?= $(firstword $(wildcard constraints/flow.sdc) $(FLOW_WORK)/minimal.sdc)
FUNC_SDC   ?= $(firstword $(wildcard constraints/func.sdc) $(FLOW_SDC))
NUM_CORES  ?= 8

WORK       := $(abspath $(FLOW_WORK))
STAMPS     := $(WORK)/stamps
RESULTS    := $(WORK)/results/ihp-sg13g2/oboe_vtx/base
REPORTS    := $(WORK)/reports/ihp-sg13g2/oboe_vtx/base
LOGS       := $(WORK)/logs/ihp-sg13g2/oboe_vtx/base
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2

ORFS_VARS  := DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) \
              VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FLOW_SDC)) \
              NUM_CORES=$(NUM_CORES)
# The stock flow's goals (do-yosys-canonicalize do-yosys ...) are steps of one
# stage and must run in order, whatever -j the caller gives.
ORFS       := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)
OPENROAD   := openroad -no_init -threads $(NUM_CORES) -exit
ORFS_VAR    = "$$(for name in $(1); do $(ORFS) print-$$name | sed 's/^[A-Z_]*[:=] *//'; done | xargs)"
FLOW_ENV   := WORK=$(WORK) RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_SDC=$(abspath $(FLOW_SDC)) \
              FUNC_SDC=$(abspath $(FUNC_SDC)) \
              SLOW_LIB_FILES=$(call ORFS_VAR,SLOW_LIB_FILES)

KIT_FILES  := $(sort $(wildcard $(PLATFORM)/lef/sg13g2_*.lef $(PLATFORM)/lib/sg13g2_stdcell_*.lib \
              $(PLATFORM)/lef/bondpad_70x70.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
              $(KIT)/sg13g2_io/lib/sg13g2_io_*.lib \
              $(foreach m,2048x64 1024x64 512x32,$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef \
                $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_*.lib)))
FLOOR_TCL  := $(addprefix flow/,tracks.tcl pads.tcl floorplan.tcl macros.tcl pdn.tcl pad_links.tcl)
TOOLS      := $(shell openroad -version; yosys -V; klayout -v)

# ---------------------------------------------------------------- content stamps
# A stage runs when the hash of its inputs (files, flow variables and tool
# versions) differs from the one that its last successful run recorded.
# File dates play no part, so a fresh checkout reruns nothing that it does
# not change.
#   stage_hash: name, input files, stages whose results it reads, output that must exist
define stage_hash
$(STAMPS)/$(1).hash: FORCE $(foreach s,$(3),$(STAMPS)/$(s).done)
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS_VARS) $(TOOLS)'; cat $(2) $(foreach s,$(3),$(STAMPS)/$(s).done); } | sha256sum > $$@.new
	@[ -e $(4) ] || rm -f $(STAMPS)/$(1).done $$@
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- synthesis
$(eval $(call stage_hash,synth,$(RTL_FILES) $(FLOW_SDC) flow/config.mk flow/synth.mk flow/synth.tcl flow/synth_report.tcl $(KIT_FILES),,$(RESULTS)/1_synth.odb))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_ENV) $(OPENROAD) flow/synth_report.tcl | tee $(LOGS)/1_3_cells_by_unit.log
	cp $< $@

.PHONY: synth
synth: $(STAMPS)/synth.done

# Outline derivation from the synthesized cell area
.PHONY: outline
outline: $(STAMPS)/synth.done
	python3 flow/outline.py $(REPORTS)/synth_cells_by_unit.txt > $(WORK)/floorplan_derivation.txt
	cat $(WORK)/floorplan_derivation.txt

# ---------------------------------------------------------------- floorplan
$(eval $(call stage_hash,floorplan,$(FLOW_SDC) flow/config.mk flow/floorplan.mk $(FLOOR_TCL),synth,$(RESULTS)/2_floorplan.odb))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	cp $< $@

.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

# ---------------------------------------------------------------- placement
$(eval $(call stage_hash,global_place,$(FLOW_SDC) flow/config.mk flow/place.mk flow/place.tcl,floorplan,$(RESULTS)/3_3_place_gp.odb))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(eval $(call stage_hash,place,$(FLOW_SDC) flow/config.mk flow/place.mk flow/place.tcl,global_place,$(RESULTS)/3_place.odb))

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

# Timing under the func constraints and the picture, apart from the stage so
# that a change to the sign-off constraints does not place the chip again
$(eval $(call stage_hash,place_report,$(FUNC_SDC) flow/place_report.tcl flow/picture.py,place,$(LOGS)/3_6_place_timing.log))

$(STAMPS)/place_report.done: $(STAMPS)/place_report.hash
	$(FLOW_ENV) $(OPENROAD) flow/place_report.tcl | tee $(LOGS)/3_6_place_timing.log
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd image=$(WORK)/oboe_vtx_placed.png \
	  -rd lefs=$(call ORFS_VAR,TECH_LEF SC_LEF ADDITIONAL_LEFS) \
	  -r flow/picture.py > $(LOGS)/3_7_picture.log 2>&1
	cp $< $@

.PHONY: global_place place place-report
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
place-report: $(STAMPS)/place_report.done

# ---------------------------------------------------------------- scan
include flow/scan.mk

# ---------------------------------------------------------------- clock tree
# The tree is built on the stitched database from the scan stage
CTS_INPUT := 3_9_scan
CTS_FILES := $(addprefix flow/,cts.mk cts.tcl cts_pre.tcl cts_post.tcl cts_balance.tcl \
               clock_tree.tcl clock_report.tcl stage_report.tcl eco_test_pins.tcl eco_test_edit.tcl) \
             constraints/shift.sdc constraints/capture.sdc

$(eval $(call stage_hash,cts,$(FLOW_SDC) flow/config.mk $(CTS_FILES),scan,$(RESULTS)/4_cts.odb))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_1_cts.odb
	$(ORFS) CTS_INPUT=$(CTS_INPUT) RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=4_1_cts run
	test -s $(RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts
	cp $< $@

.PHONY: cts
cts: $(STAMPS)/cts.done

# ---------------------------------------------------------------- routing
ROUTE_FILES := $(addprefix flow/,route.mk route_pre.tcl stage_report.tcl clock_tree.tcl clock_report.tcl)

$(eval $(call stage_hash,global_route,$(FLOW_SDC) flow/config.mk $(ROUTE_FILES),cts,$(RESULTS)/5_1_grt.odb))

$(STAMPS)/global_route.done: $(STAMPS)/global_route.hash
	$(ORFS) do-5_1_grt
	cp $< $@

# Detailed route of the whole chip takes most of an hour on 8 threads
$(eval $(call stage_hash,route,flow/config.mk flow/route.mk,global_route,$(RESULTS)/5_route.odb))

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

.PHONY: global_route route
global_route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done

# ---------------------------------------------------------------- clock trim
# The shift groups are trimmed on the routed extraction, and their new clock
# wires routed.
include flow/trim.mk

$(eval $(call stage_hash,trim,$(FLOW_SDC) flow/config.mk $(TRIM_FILES),route,$(GROUP_TRIM_OUTPUT)))

$(STAMPS)/trim.done: $(STAMPS)/trim.hash
	rm -f $(TRIM_INPUT_SPEF) $(RESULTS)/5_4_trim*
	EXTRACT_ODB=$(TRIM_INPUT) EXTRACT_SPEF=$(TRIM_INPUT_SPEF) RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl > $(LOGS)/5_4_extract.log 2>&1
	test -s $(TRIM_INPUT_SPEF)
	input=$(TRIM_INPUT); spef=$(TRIM_INPUT_SPEF); \
	for round in $$(seq $(TRIM_ROUNDS)); do \
	  output=$(RESULTS)/5_4_trim$$round.odb; \
	  $(FLOW_ENV) TRIM_INPUT=$$input TRIM_SPEF=$$spef TRIM_OUTPUT=$$output \
	    TRIM_REPORT=$(REPORTS)/5_4_trim$$round.rpt TRIM_SDC=$(abspath constraints/shift.sdc) \
	    TRIM_WINDOW=$(TRIM_WINDOW) TRIM_ROUTE_TCL=$(abspath flow/route_layers.tcl) \
	    FILL_CELLS=$(call ORFS_VAR,FILL_CELLS) RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	    $(OPENROAD) flow/clock_trim.tcl > $(LOGS)/5_4_trim$$round.log 2>&1 || exit 1; \
	  grep FLW-0367 $(LOGS)/5_4_trim$$round.log; \
	  input=$$output; spef=$(RESULTS)/5_4_trim$$round.spef; \
	done
	test -s $(GROUP_TRIM_OUTPUT) && test -s $(GROUP_TRIM_SPEF)
	cp $< $@

# ---------------------------------------------------------------- SRAM lead trim
# The SRAM clock pins and their facing flops are trimmed next, in a stage of
# their own, so that a change here leaves the group rounds as they are.
include flow/sram_trim.mk

$(eval $(call stage_hash,sram_trim,$(FLOW_SDC) flow/config.mk $(SRAM_TRIM_FILES),trim,$(TRIM_OUTPUT)))

$(STAMPS)/sram_trim.done: $(STAMPS)/sram_trim.hash
	rm -f $(RESULTS)/5_4_trim_sram*
	input=$(GROUP_TRIM_OUTPUT); spef=$(GROUP_TRIM_SPEF); \
	for round in $$(seq $(SRAM_TRIM_ROUNDS)); do \
	  output=$(RESULTS)/5_4_trim_sram$$round.odb; \
	  $(FLOW_ENV) TRIM_INPUT=$$input TRIM_SPEF=$$spef TRIM_OUTPUT=$$output \
	    TRIM_REPORT=$(REPORTS)/5_4_trim_sram$$round.rpt TRIM_SDC=$(abspath constraints/func.sdc) \
	    SRAM_LEAD_LOW=$(SRAM_LEAD_LOW) SRAM_LEAD_HIGH=$(SRAM_LEAD_HIGH) TRIM_ROUTE_TCL=$(abspath flow/route_layers.tcl) \
	    FILL_CELLS=$(call ORFS_VAR,FILL_CELLS) RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	    $(OPENROAD) flow/sram_trim.tcl > $(LOGS)/5_4_trim_sram$$round.log 2>&1 || exit 1; \
	  grep FLW-0386 $(LOGS)/5_4_trim_sram$$round.log; \
	  input=$$output; spef=$(RESULTS)/5_4_trim_sram$$round.spef; \
	done
	test -s $(TRIM_OUTPUT) && test -s $(TRIM_OUTPUT_SPEF)
	cp $< $@

.PHONY: trim sram-trim
trim: $(STAMPS)/trim.done
sram-trim: $(STAMPS)/sram_trim.done

# ---------------------------------------------------------------- post-route ECO
# Two sessions with one corner each: the slow one delays the test-mode
# pins, buffers long nets, repairs slew, setup and hold and legalises, the
# fast one repairs hold and routes what both changed.
include flow/eco.mk

$(eval $(call stage_hash,eco,$(FLOW_SDC) flow/config.mk $(ECO_FILES),sram_trim,$(ECO_OUTPUT)))

$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -f $(ECO_OUTPUT) $(ECO_SLOW) $(ECO_TEST_PINS) $(RESULTS)/5_4_eco*
	for corner in slow fast; do \
	  scale=$$([ $$corner = slow ] && echo $(ECO_SLOW_CAP_SCALE) || echo $(ECO_FAST_CAP_SCALE)); \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(TRIM_OUTPUT_SPEF) > $(RESULTS)/5_4_eco_test_$$corner.spef; \
	  grep -q "^\*C_UNIT $$scale PF" $(RESULTS)/5_4_eco_test_$$corner.spef; \
	done
	for mode in shift capture; do \
	  for corner in slow fast; do \
	    libs=$$([ $$corner = slow ] && echo $(call ORFS_VAR,SLOW_LIB_FILES) || echo $(call ORFS_VAR,FAST_LIB_FILES)); \
	    name=$$([ $$corner = slow ] && echo $(SLOW_CORNER) || echo $(FAST_CORNER)); \
	    TEST_PINS_MODE=$$mode TEST_PINS_CORNER=$$name TEST_PINS_LIBS="$$libs" TEST_PINS_ODB=$(ECO_INPUT) \
	      TEST_PINS_SPEF=$(RESULTS)/5_4_eco_test_$$corner.spef \
	      TEST_PINS_SDC=constraints/$$mode.sdc TEST_PINS_OUT=$(ECO_TEST_PINS) TEST_PINS_MARGIN=$(ECO_TEST_MARGIN) \
	      $(OPENROAD) flow/eco_test_pins.tcl > $(LOGS)/5_4_test_pins_$${mode}_$$corner.log 2>&1; \
	    grep FLW-0341 $(LOGS)/5_4_test_pins_$${mode}_$$corner.log; \
	  done; \
	done
	touch $(ECO_TEST_PINS)
	$(FLOW_ENV) $(ECO_ENV) ECO_PASS=place CORNERS=slow ECO_OUTPUT=$(ECO_SLOW) \
	  ECO_REPORT=$(ECO_SLOW_REPORT) ECO_CAP_SCALE=$(ECO_SLOW_CAP_SCALE) ECO_LONG_SLEW=$(ECO_LONG_SLEW) \
	  ECO_HOLD_SETUP_MARGIN=$(ECO_SLOW_HOLD_SETUP) ECO_EDIT_TCL=$(abspath flow/eco_test_edit.tcl) \
	  TEST_PINS_LIST=$(ECO_TEST_PINS) TEST_PINS_SETTLE=$(ECO_TEST_SETTLE) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco_slow.log
	test -s $(ECO_SLOW)
	$(FLOW_ENV) $(ECO_ENV) ECO_PASS=route CORNERS=fast ECO_INPUT=$(ECO_SLOW) ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0 \
	  ECO_CAP_SCALE=$(ECO_FAST_CAP_SCALE) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log
	test -s $(ECO_OUTPUT)
	cp $< $@

.PHONY: eco
eco: $(STAMPS)/eco.done

# ---------------------------------------------------------------- hold touch-up
# Scan inputs moved off the clock generator nets, then the ECO's two
# passes again, hold only, on the ECO's routed database
include flow/touch.mk

$(eval $(call stage_hash,touch,$(FLOW_SDC) flow/config.mk $(TOUCH_FILES),eco,$(TOUCH_OUTPUT)))

$(STAMPS)/touch.done: $(STAMPS)/touch.hash
	rm -f $(RESULTS)/5_5_touch* $(TOUCH_SPLIT)
	$(FLOW_ENV) SPLIT_INPUT=$(ECO_OUTPUT) SPLIT_OUTPUT=$(TOUCH_SPLIT) SPLIT_SDC=$(abspath $(FLOW_SDC)) \
	  FILL_CELLS="$(call ORFS_VAR,FILL_CELLS)" TYP_LIB_FILES=$(call ORFS_VAR,TYP_LIB_FILES) \
	  RCX_RULES=$(call ORFS_VAR,RCX_RULES) $(OPENROAD) flow/scan_split.tcl | tee $(LOGS)/5_5_scan_split.log
	test -s $(TOUCH_SPLIT)
	$(FLOW_ENV) $(ECO_ENV) ECO_INPUT=$(TOUCH_SPLIT) ECO_PASS=place CORNERS=slow ECO_OUTPUT=$(TOUCH_SLOW) \
	  ECO_REPORT=$(REPORTS)/5_5_touch_slow.rpt ECO_CAP_SCALE=$(ECO_SLOW_CAP_SCALE) ECO_LONG_SLEW=0 \
	  ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0 ECO_HOLD_MARGIN=$(TOUCH_HOLD_MARGIN) \
	  ECO_HOLD_SETUP_MARGIN=$(ECO_SLOW_HOLD_SETUP) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/5_5_touch_slow.log
	test -s $(TOUCH_SLOW)
	$(FLOW_ENV) $(ECO_ENV) ECO_INPUT=$(TOUCH_SLOW) ECO_PASS=route CORNERS=fast ECO_OUTPUT=$(TOUCH_OUTPUT) \
	  ECO_REPORT=$(REPORTS)/5_5_touch.rpt ECO_CAP_SCALE=$(ECO_FAST_CAP_SCALE) \
	  ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0 ECO_HOLD_MARGIN=$(TOUCH_HOLD_MARGIN) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/5_5_touch.log
	test -s $(TOUCH_OUTPUT)
	cp $< $@

.PHONY: touch
touch: $(STAMPS)/touch.done

# ---------------------------------------------------------------- last SRAM round
# The ECO and the touch stage move the SRAM clock leads after the trim, so
# one more round trims the touched chip on its own extraction
$(eval $(call stage_hash,sram_last,$(FLOW_SDC) flow/config.mk $(SRAM_TRIM_FILES),touch,$(SRAM_LAST_OUTPUT)))

$(STAMPS)/sram_last.done: $(STAMPS)/sram_last.hash
	rm -f $(RESULTS)/5_6_sram*
	input=$(SRAM_LAST_INPUT); spef=$(SRAM_LAST_SPEF); \
	for round in $$(seq $(SRAM_LAST_ROUNDS)); do \
	  output=$(RESULTS)/5_6_sram$$round.odb; \
	  $(FLOW_ENV) TRIM_INPUT=$$input TRIM_SPEF=$$spef TRIM_OUTPUT=$$output \
	    TRIM_REPORT=$(REPORTS)/5_6_sram$$round.rpt TRIM_SDC=$(abspath constraints/func.sdc) \
	    SRAM_LEAD_LOW=$(SRAM_LEAD_LOW) SRAM_LEAD_HIGH=$(SRAM_LEAD_HIGH) SRAM_GROUP_SKEW=$(SRAM_LAST_GROUP_SKEW) \
	    TRIM_ROUTE_TCL=$(abspath flow/route_layers.tcl) \
	    FILL_CELLS=$(call ORFS_VAR,FILL_CELLS) RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	    $(OPENROAD) flow/sram_trim.tcl > $(LOGS)/5_6_sram$$round.log 2>&1 || exit 1; \
	  grep FLW-0386 $(LOGS)/5_6_sram$$round.log; \
	  input=$$output; spef=$(RESULTS)/5_6_sram$$round.spef; \
	done
	test -s $(SRAM_LAST_OUTPUT) && test -s $(SRAM_LAST_OUTPUT_SPEF)
	cp $< $@

.PHONY: sram-last
sram-last: $(STAMPS)/sram_last.done

# ---------------------------------------------------------------- slew mends
# SRAM and pad inputs and register clock pins near their slew limits after
# the last SRAM round get buffers, measured on its routed extraction
include flow/mend.mk

$(eval $(call stage_hash,mend,$(FLOW_SDC) flow/config.mk $(MEND_FILES),sram_last,$(MEND_OUTPUT)))

$(STAMPS)/mend.done: $(STAMPS)/mend.hash
	rm -f $(RESULTS)/5_6_mend*
	$(FLOW_ENV) $(MEND_ENV) TYP_LIB_FILES=$(call ORFS_VAR,TYP_LIB_FILES) \
	  FILL_CELLS="$(call ORFS_VAR,FILL_CELLS)" RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	  $(OPENROAD) flow/mend.tcl 2>&1 | tee $(LOGS)/5_6_mend.log
	test -s $(MEND_OUTPUT)
	cp $< $@

.PHONY: mend
mend: $(STAMPS)/mend.done

# ---------------------------------------------------------------- func output setup
# Output bus pins that carry a scan output are timed and mended under the
# func constraints, which the flow constraints do not apply there
include flow/func_out.mk

$(eval $(call stage_hash,func_out,$(FUNC_SDC) flow/config.mk $(FUNC_OUT_FILES),mend,$(FUNC_OUT_OUTPUT)))

$(STAMPS)/func_out.done: $(STAMPS)/func_out.hash
	rm -f $(RESULTS)/5_6_func*
	$(FLOW_ENV) $(FUNC_OUT_ENV) FILL_CELLS="$(call ORFS_VAR,FILL_CELLS)" RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	  $(OPENROAD) flow/func_out.tcl 2>&1 | tee $(LOGS)/5_6_func.log
	test -s $(FUNC_OUT_OUTPUT)
	cp $< $@

.PHONY: func-out func-out-check
func-out: $(STAMPS)/func_out.done

# Judges a routed database without editing it: FUNC_OUT_INPUT names it
func-out-check:
	mkdir -p $(WORK)/func_out_check
	$(FLOW_ENV) $(FUNC_OUT_ENV) FUNC_OUT_CHECK_ONLY=1 FUNC_OUT_OUTPUT=$(WORK)/func_out_check/check.odb \
	  FILL_CELLS="$(call ORFS_VAR,FILL_CELLS)" RCX_RULES=$(call ORFS_VAR,RCX_RULES) \
	  $(OPENROAD) flow/func_out.tcl 2>&1 | tee $(WORK)/func_out_check/check.log

# ---------------------------------------------------------------- last hold pass
$(eval $(call stage_hash,hold_last,$(FLOW_SDC) flow/config.mk $(TOUCH_FILES),func_out,$(FINAL_INPUT)))

$(STAMPS)/hold_last.done: $(STAMPS)/hold_last.hash
	rm -f $(RESULTS)/5_7_hold*
	$(FLOW_ENV) $(ECO_ENV) ECO_INPUT=$(FUNC_OUT_OUTPUT) ECO_PASS=route CORNERS=fast ECO_OUTPUT=$(FINAL_INPUT) \
	  ECO_REPORT=$(REPORTS)/5_7_hold.rpt ECO_CAP_SCALE=$(ECO_FAST_CAP_SCALE) \
	  ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0 ECO_HOLD_MARGIN=$(HOLD_LAST_MARGIN) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/5_7_hold.log
	test -s $(FINAL_INPUT) && test -s $(FINAL_INPUT_SPEF)
	cp $< $@

.PHONY: hold-last
hold-last: $(STAMPS)/hold_last.done

# ---------------------------------------------------------------- final
# The stock fill step would copy 5_route.odb, so the last SRAM round's
# database takes its place. USE_FILL stays off, since filler cells are
# placed before routing. Filler cells come out of wide empty blocks of rows,
# where the GDS fill can then reach the Activ density floor.
$(eval $(call stage_hash,final,flow/config.mk flow/route.mk flow/picture_routed.py flow/fill_gaps.tcl,hold_last,$(RESULTS)/6_final.odb))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	GAP_INPUT=$(FINAL_INPUT) GAP_OUTPUT=$(RESULTS)/6_1_fill.odb FILL_CELLS="$(call ORFS_VAR,FILL_CELLS)" \
	  $(OPENROAD) flow/fill_gaps.tcl 2>&1 | tee $(LOGS)/6_1_fill_gaps.log
	test -s $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	klayout -zz -rd def_file=$(RESULTS)/6_final.def -rd image=$(WORK)/oboe_vtx_routed.png \
	  -rd lefs=$(call ORFS_VAR,TECH_LEF SC_LEF ADDITIONAL_LEFS) \
	  -r flow/picture_routed.py > $(LOGS)/6_picture.log 2>&1
	cp $< $@

# ---------------------------------------------------------------- GDS
# The kit's cell, SRAM and pad layouts are merged by the stock step, then
# the seal ring and the fill go into the top cell.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2

$(eval $(call stage_hash,gds,flow/gds_finish.py,final,$(RESULTS)/6_final.gds))

$(STAMPS)/gds.done: $(STAMPS)/gds.hash
	$(ORFS) do-klayout_tech do-klayout do-gds-merged
	$(KLAYOUT_KIT) -zz -r flow/gds_finish.py -rd input=$(RESULTS)/6_1_merged.gds \
	  -rd output=$(RESULTS)/6_final.gds -rd seal_offset=$(call ORFS_VAR,IO_SEALRING_OFFSET) \
	  2>&1 | grep -v 'already destroyed' | tee $(LOGS)/6_2_gds_finish.log
	test -s $(RESULTS)/6_final.gds
	cp $< $@

.PHONY: final gds
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# ---------------------------------------------------------------- checks and sign-off
include flow/checks.mk
include flow/signoff.mk

# ---------------------------------------------------------------- checks
# Global route of the placed design, for congestion only
.PHONY: route-trial
route-trial: $(STAMPS)/place.done
	$(FLOW_ENV) $(OPENROAD) flow/route_trial.tcl | tee $(LOGS)/3_8_route_trial.log

.PHONY: check-floorplan
check-floorplan: $(STAMPS)/global_place.done
	openroad -no_init -exit -python scripts/check_floorplan.py \
	  $(RESULTS)/3_3_place_gp.odb flow/config.mk

# CI: through global placement, then the constraint, macro and supply
# checks and the floorplan targets.
.PHONY: ci-flow
ci-flow: $(STAMPS)/global_place.done
	status=0; \
	CHECK_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/check_grid.tcl \
	  | tee $(LOGS)/3_3_check_grid.log || status=1; \
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(FLOW_ENV) $(OPENROAD) flow/check_place.tcl \
	  | tee $(LOGS)/3_3_check_place.log || status=1; \
	openroad -no_init -exit -python scripts/check_floorplan.py \
	  $(RESULTS)/3_3_place_gp.odb flow/config.mk || status=1; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)

# ---------------------------------------------------------------- continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
