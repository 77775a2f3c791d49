# ---------------------------------------------------------------------------
# signoff.mk  sign-off runs, project checks and hand-off views
# ---------------------------------------------------------------------------

# Included by the Makefile after flow/scan.mk and flow/checks.mk, whose
# stages it runs on the final database.

SIGNOFF_CONFIG  ?= signoff/oboe_vtx.toml
SHIFT_CONFIG    ?= signoff/oboe_vtx_shift.toml
SIGNOFF_OUT     ?= build/signoff_full
SHIFT_OUT       ?= build/signoff_shift
RTL_OUT         ?= build/signoff_rtl
HANDOFF_DIR     ?= build/handoff

# The sign-off runs start after the flow, with the machine to themselves
SIGNOFF_CORES   ?= 10
SHIFT_CORES     ?= 4

# CI cannot record runs/signoff.csv, so it sets SIGNOFF_RECORD empty
SIGNOFF_RECORD  ?= --record

FINAL_ODB       := $(RESULTS)/6_final.odb
FINAL_NETLIST   := $(RESULTS)/6_final_netlist.v
SIGNOFF_WORK    := $(WORK)/signoff
VERDICTS        := $(SIGNOFF_WORK)/verdicts
HANDOFF         := $(abspath $(HANDOFF_DIR))
PARASITICS      := $(abspath $(SIGNOFF_OUT))/parasitics
SIGNOFF_SDC     := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SLOW_CORNER     := slow_1p08V_125C
FAST_CORNER     := fast_1p32V_m40C

# Everything besides the layout that the sign-off runs read
SIGNOFF_READS   := signoff/oboe_vtx.limits.toml design.json $(RTL_FILES) $(SIGNOFF_SDC) \
                   $(wildcard signoff/pending tb/pending tb/*.sv tests/cases/*/* doc/spec.rst \
                   model/oboe_model/*.py)

# The configurations name their views by path. Run on another FLOW_WORK,
# they would judge and record the chip in build/flow, so that is refused.
views_named      = grep -q '"$(patsubst $(CURDIR)/%,%,$(FINAL_ODB))"' $(1) \
                   || { echo "$(1) does not judge $(FINAL_ODB)"; exit 1; }

# ---------------------------------------------------------------- final netlist
$(eval $(call stage_hash,final_netlist,flow/final_netlist.tcl,final,$(FINAL_NETLIST)))

$(STAMPS)/final_netlist.done: $(STAMPS)/final_netlist.hash
	mkdir -p $(SIGNOFF_WORK)
	$(FLOW_ENV) NETLIST_ODB=$(FINAL_ODB) NETLIST_OUT=$(FINAL_NETLIST) \
	  $(OPENROAD) flow/final_netlist.tcl | tee $(LOGS)/6_3_final_netlist.log
	test -s $(FINAL_NETLIST)
	cp $< $@

# The scan stages take the final views when make signoff passes them
ifeq ($(SCAN_SIM_NETLIST),$(FINAL_NETLIST))
$(STAMPS)/chain_sim.hash: $(STAMPS)/final_netlist.done
endif
ifeq ($(SCAN_CHECK_ODB),$(FINAL_ODB))
$(STAMPS)/check_scan.hash: $(STAMPS)/final.done
endif

.PHONY: final-netlist
final-netlist: $(STAMPS)/final_netlist.done

# ---------------------------------------------------------------- reset X check
$(eval $(call stage_hash,x_check,scripts/x_check.sh tb/x_check/x_check_tb.sv $(RTL_FILES),,build/tb/x_check/sim.log))

$(STAMPS)/x_check.done: $(STAMPS)/x_check.hash
	mkdir -p $(SIGNOFF_WORK)
	scripts/x_check.sh | tee $(SIGNOFF_WORK)/x_check.log
	cp $< $@

# ---------------------------------------------------------------- kept memory pins
$(eval $(call stage_hash,memory_reset,scripts/check_memory_reset.py $(RTL_FILES),,build/memory_pins/rtl.json))

$(STAMPS)/memory_reset.done: $(STAMPS)/memory_reset.hash
	mkdir -p $(SIGNOFF_WORK)
	python3 scripts/check_memory_reset.py | tee $(SIGNOFF_WORK)/memory_reset.log
	cp $< $@

# ---------------------------------------------------------------- floorplan check
# Utilization is judged at global placement, where its band is defined
$(eval $(call stage_hash,check_floorplan_final,scripts/check_floorplan.py \
  $(addprefix flow/,config.mk synth.mk floorplan.mk place.mk cts.mk route.mk) $(FINAL_ODB) \
  $(RESULTS)/3_3_place_gp.odb,final,$(REPORTS)/check_floorplan_final.txt))

$(STAMPS)/check_floorplan_final.done: $(STAMPS)/check_floorplan_final.hash
	openroad -no_init -exit -python scripts/check_floorplan.py $(FINAL_ODB) flow/config.mk \
	  $(RESULTS)/3_3_place_gp.odb | tee $(REPORTS)/check_floorplan_final.txt
	cp $< $@

# ---------------------------------------------------------------- top routing layer
# Stands in for sign-off's routing top_layer item, which counts the ports,
# and every port of the chip is its bond pad's TopMetal2 pin
$(eval $(call stage_hash,check_top_layer_final,scripts/check_top_layer.py $(FINAL_ODB),final,\
  $(REPORTS)/check_top_layer_final.txt))

$(STAMPS)/check_top_layer_final.done: $(STAMPS)/check_top_layer_final.hash
	openroad -no_init -exit -python scripts/check_top_layer.py $(FINAL_ODB) Metal5 \
	  | tee $(REPORTS)/check_top_layer_final.txt
	cp $< $@

# ---------------------------------------------------------------- kit decks left out by sign-off
# The kit's main and maximal decks on a window round each core supply pad,
# where the ring meets the pads through the widest top metal of the chip
# (the maximal deck holds the slit rules), and a stricter copy of the kit's
# antenna deck on the whole GDS, which sees the gates inside the SRAMs and
# pads, and the kit's top metal rules, recommended ones and TM2.bR over
# every pair of lines included, on the whole GDS. scripts/check_kit_drc.sh
# gives the details.
KIT_DRC_FILES := scripts/check_kit_drc.sh scripts/kit_windows.py scripts/lyrdb_check.py \
                 scripts/kit_layers.py scripts/tm2_wide_space.drc

$(eval $(call stage_hash,check_kit_windows,$(KIT_DRC_FILES) $(RESULTS)/6_final.gds,gds,$(REPORTS)/check_kit_windows.txt))

$(STAMPS)/check_kit_windows.done: $(STAMPS)/check_kit_windows.hash
	KIT_DRC_THREADS=2 KIT_DRC_JOBS=4 scripts/check_kit_drc.sh windows $(RESULTS)/6_final.gds oboe_vtx \
	  $(WORK)/checks/kit_windows | tee $(REPORTS)/check_kit_windows.txt
	cp $< $@

$(eval $(call stage_hash,check_antenna_gds,$(KIT_DRC_FILES) $(RESULTS)/6_final.gds,gds,$(REPORTS)/check_antenna_gds.txt))

$(STAMPS)/check_antenna_gds.done: $(STAMPS)/check_antenna_gds.hash
	KIT_DRC_THREADS=4 scripts/check_kit_drc.sh antenna $(RESULTS)/6_final.gds oboe_vtx \
	  $(WORK)/checks/antenna_gds | tee $(REPORTS)/check_antenna_gds.txt
	cp $< $@

$(eval $(call stage_hash,check_top_metal_gds,$(KIT_DRC_FILES) $(RESULTS)/6_final.gds,gds,$(REPORTS)/check_top_metal_gds.txt))

$(STAMPS)/check_top_metal_gds.done: $(STAMPS)/check_top_metal_gds.hash
	KIT_DRC_THREADS=4 scripts/check_kit_drc.sh topmetal $(RESULTS)/6_final.gds oboe_vtx \
	  $(WORK)/checks/top_metal_gds | tee $(REPORTS)/check_top_metal_gds.txt
	cp $< $@

.PHONY: x-check memory-reset check-floorplan-final check-top-layer-final check-kit-windows check-antenna-gds \
        check-top-metal-gds
check-kit-windows: $(STAMPS)/check_kit_windows.done
check-antenna-gds: $(STAMPS)/check_antenna_gds.done
check-top-metal-gds: $(STAMPS)/check_top_metal_gds.done
x-check: $(STAMPS)/x_check.done
memory-reset: $(STAMPS)/memory_reset.done
check-floorplan-final: $(STAMPS)/check_floorplan_final.done
check-top-layer-final: $(STAMPS)/check_top_layer_final.done

# ---------------------------------------------------------------- sign-off runs
$(eval $(call stage_hash,signoff_full,$(SIGNOFF_CONFIG) $(SIGNOFF_READS),gds,$(SIGNOFF_OUT)/report.json))

$(STAMPS)/signoff_full.done: $(STAMPS)/signoff_full.hash
	$(call views_named,$(SIGNOFF_CONFIG))
	mkdir -p $(SIGNOFF_WORK)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) \
	  2>&1 | tee $(SIGNOFF_WORK)/signoff_full.log
	cp $< $@

# Shift-mode power and drop. Never recorded: with --only, --record would
# replace the power and ir figures of runs/signoff.csv with shift-mode ones.
$(eval $(call stage_hash,signoff_shift,$(SHIFT_CONFIG) $(SIGNOFF_READS),gds,$(SHIFT_OUT)/report.json))

$(STAMPS)/signoff_shift.done: $(STAMPS)/signoff_shift.hash
	$(call views_named,$(SHIFT_CONFIG))
	mkdir -p $(SIGNOFF_WORK)
	signoff run $(SHIFT_CONFIG) --only power,ir -j $(SHIFT_CORES) --out $(SHIFT_OUT) \
	  2>&1 | tee $(SIGNOFF_WORK)/signoff_shift.log
	cp $< $@

# The rtl check alone, which stands in for the whole run's rtl item (a
# 'tool:' row of signoff/pending). In a whole run the check's last proof
# can come about 47 minutes in, and then runs with a conflict limit of 100
# and leaves undecided the registers that read the 38 that synthesis
# merged or removed; alone, the command proves them with a limit of 3,000.
# Never recorded, like the shift run. The stamp is made only if the rtl
# check itself passed.
$(eval $(call stage_hash,signoff_rtl,$(SIGNOFF_CONFIG) $(SIGNOFF_READS),gds,$(RTL_OUT)/report.json))

$(STAMPS)/signoff_rtl.done: $(STAMPS)/signoff_rtl.hash
	$(call views_named,$(SIGNOFF_CONFIG))
	mkdir -p $(SIGNOFF_WORK)
	signoff run $(SIGNOFF_CONFIG) --only rtl -j 2 --out $(RTL_OUT) \
	  2>&1 | tee $(SIGNOFF_WORK)/signoff_rtl.log
	grep -q '^PASS  rtl ' $(SIGNOFF_WORK)/signoff_rtl.log
	cp $< $@

.PHONY: signoff-full signoff-shift signoff-rtl
signoff-full: $(STAMPS)/signoff_full.done
signoff-shift: $(STAMPS)/signoff_shift.done
signoff-rtl: $(STAMPS)/signoff_rtl.done

# ---------------------------------------------------------------- sign-off
# The whole run comes first, so that with make -j2 the project's checks run
# beside it one at a time instead of after its hour and a half
SIGNOFF_CHECKS  := signoff_full x_check memory_reset check_scan check_floorplan_final check_top_layer_final \
                   check_kit_windows check_antenna_gds check_top_metal_gds check_clocks_final \
                   check_hold_final chain_sim check_shift_ir_final signoff_shift signoff_rtl
SIGNOFF_RTL     := x_check memory_reset
SIGNOFF_VARS    := CHECK_STAGE=final SCAN_SIM_NETLIST=$(FINAL_NETLIST) SCAN_CHECK_ODB=$(FINAL_ODB)
SIGNOFF_FLAGS   := --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SIGNOFF_VARS)

SIGNOFF_LOG.flow                  := $(LOGS)
SIGNOFF_LOG.x_check               := $(SIGNOFF_WORK)/x_check.log
SIGNOFF_LOG.memory_reset          := $(SIGNOFF_WORK)/memory_reset.log
SIGNOFF_LOG.check_scan            := $(REPORTS)/check_scan.txt
SIGNOFF_LOG.check_floorplan_final := $(REPORTS)/check_floorplan_final.txt
SIGNOFF_LOG.check_top_layer_final := $(REPORTS)/check_top_layer_final.txt
SIGNOFF_LOG.check_kit_windows     := $(REPORTS)/check_kit_windows.txt
SIGNOFF_LOG.check_antenna_gds     := $(REPORTS)/check_antenna_gds.txt
SIGNOFF_LOG.check_top_metal_gds   := $(REPORTS)/check_top_metal_gds.txt
SIGNOFF_LOG.check_clocks_final    := $(REPORTS)/check_clocks_final.txt
SIGNOFF_LOG.check_hold_final      := $(REPORTS)/check_hold_final.txt
SIGNOFF_LOG.chain_sim             := $(LOGS)/3_9_chain_sim.log
SIGNOFF_LOG.check_shift_ir_final  := $(REPORTS)/check_shift_ir_final.txt
SIGNOFF_LOG.signoff_shift         := $(SIGNOFF_WORK)/signoff_shift.log
SIGNOFF_LOG.signoff_rtl           := $(SIGNOFF_WORK)/signoff_rtl.log
SIGNOFF_LOG.signoff_full          := $(SIGNOFF_WORK)/signoff_full.log

.PHONY: signoff-flow
signoff-flow: $(STAMPS)/gds.done $(STAMPS)/final_netlist.done
	@mkdir -p $(VERDICTS) && touch $(VERDICTS)/flow

# A verdict file is made only when its check's stamp is current in this run.
# A sign-off run's line carries the command's own verdict word (PASS, OPEN or
# PARTIAL), and only SIGNOFF PASS prints PASS. The target fails on a missing
# verdict file, that is on a failed script or a run that ended SIGNOFF FAIL or
# ERROR, and accepts OPEN (every miss is a pending row) and the PARTIAL of
# the shift run and the rtl run, which check only power and ir, and rtl, by
# design; the rtl run's stamp also needs its rtl check to pass.
$(addprefix $(VERDICTS)/,$(SIGNOFF_CHECKS)): $(VERDICTS)/%: $(STAMPS)/%.done
	@mkdir -p $(VERDICTS) && touch $@

summary_line     = verdict=FAIL; said=; \
                   if [ -e $(VERDICTS)/$(1) ]; then \
                     verdict=PASS; said=$$(tail -n 1 $(SIGNOFF_LOG.$(1)) 2>/dev/null | grep '^SIGNOFF ' || true); \
                     [ -z "$$said" ] || verdict=$$(echo "$$said" | cut -d' ' -f2); \
                   else failed=1; $(if $(filter $(1),flow $(SIGNOFF_RTL)),,\
                     [ -e $(VERDICTS)/flow ] || said="not run, the flow did not finish";) fi; \
                   printf '%-7s  %-22s %s\n' $$verdict $(1) "$${said:-$(SIGNOFF_LOG.$(1))}";

# The flow is built first and never with -k, which would otherwise reach
# the flow's own make and run later steps after a failed one. The checks are
# made in a second make, which also lets checks.mk find the final SPEF
# when it reads it. If the flow fails, only the checks that do not read
# it are run. The flow itself is built one stage at a time (-j1), so that
# make signoff -j2 builds the same chip as make signoff.
.PHONY: signoff
signoff:
	@rm -rf $(VERDICTS) && mkdir -p $(VERDICTS)
	$(MAKE) $(SIGNOFF_FLAGS) -j1 -S signoff-flow && checks="$(SIGNOFF_CHECKS)" || checks="$(SIGNOFF_RTL)"; \
	  $(MAKE) $(SIGNOFF_FLAGS) -k $$(printf '$(VERDICTS)/%s ' $$checks) || true
	@echo "Sign-off of oboe_vtx"; \
	  failed=0; \
	  $(foreach check,flow $(SIGNOFF_CHECKS),$(call summary_line,$(check))) \
	  exit $$failed

# ---------------------------------------------------------------- hand-off views
# Every view comes from the signed-off database and sign-off's own
# parasitics, which it writes for each corner from one extraction. The
# timing models are written from the func constraints without
# set_driving_cell, which write_timing_model would otherwise count into
# every arc.
TYP_CORNER      := typ_1p20V_25C
VIEW_CORNERS    := $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)
HANDOFF_VIEWS   := oboe_vtx.gds oboe_vtx.lef oboe_vtx.v scan_chain_map.rst output_timing.txt \
                   $(foreach corner,$(VIEW_CORNERS),oboe_vtx_$(corner).lib oboe_vtx_$(corner).spef) \
                   $(addprefix sdc/,$(notdir $(SIGNOFF_SDC)))

# The views follow a finished whole run, whatever its verdict, since the
# release may carry open rows; its report is part of the stage's inputs.
$(eval $(call stage_hash,handoff,flow/views.tcl flow/views_read.tcl flow/bus_timing.tcl $(FUNC_SDC) $(SIGNOFF_SDC) \
  $(wildcard $(SIGNOFF_OUT)/report.json),gds final_netlist,$(HANDOFF)/SHA256SUMS))

VIEW_ENV        := VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(SIGNOFF_WORK)/views.sdc

# Written aside and moved in whole, so that a failed run leaves no partial set
HANDOFF_NEW     := $(HANDOFF).new

#   view_lib: corner, Liberty list of the flow, log
view_lib         = $(VIEW_ENV) VIEW_LIBS=$(call ORFS_VAR,$(2)) VIEW_SPEF=$(PARASITICS)/$(1).spef \
                   VIEW_LIB=$(HANDOFF_NEW)/oboe_vtx_$(1).lib \
                   $(OPENROAD) flow/views.tcl | tee $(LOGS)/$(3).log

$(STAMPS)/handoff.done: $(STAMPS)/handoff.hash
	test -s $(SIGNOFF_OUT)/report.json || { echo "No finished whole sign-off run in $(SIGNOFF_OUT)."; exit 1; }
	rm -rf $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW)/sdc $(SIGNOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(SIGNOFF_WORK)/views.sdc
	$(call view_lib,$(SLOW_CORNER),SLOW_LIB_FILES,7_1_views_slow)
	$(call view_lib,$(TYP_CORNER),TYP_LIB_FILES,7_2_views_typ)
	$(call view_lib,$(FAST_CORNER),FAST_LIB_FILES,7_3_views_fast)
	VIEW_ODB=$(FINAL_ODB) VIEW_LEF=$(HANDOFF_NEW)/oboe_vtx.lef \
	  $(OPENROAD) flow/views.tcl | tee $(LOGS)/7_4_views_lef.log
	cp $(RESULTS)/6_final.gds $(HANDOFF_NEW)/oboe_vtx.gds
	cp $(FINAL_NETLIST) $(HANDOFF_NEW)/oboe_vtx.v
	for corner in $(VIEW_CORNERS); do cp $(PARASITICS)/$$corner.spef $(HANDOFF_NEW)/oboe_vtx_$$corner.spef; done
	cp $(SIGNOFF_SDC) $(HANDOFF_NEW)/sdc/
	cp $(REPORTS)/scan_chain_map.rst $(HANDOFF_NEW)/
	for corner in $(VIEW_CORNERS); do \
	  libs=$$(case $$corner in $(SLOW_CORNER)) echo $(call ORFS_VAR,SLOW_LIB_FILES);; \
	    $(TYP_CORNER)) echo $(call ORFS_VAR,TYP_LIB_FILES);; *) echo $(call ORFS_VAR,FAST_LIB_FILES);; esac); \
	  VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(PARASITICS)/$$corner.spef VIEW_CORNER=$$corner \
	    VIEW_LIBS="$$libs" $(OPENROAD) flow/bus_timing.tcl > $(LOGS)/7_6_bus_timing_$$corner.log 2>&1 \
	    || { echo "Bus timing failed at $$corner (log in $(LOGS)/7_6_bus_timing_$$corner.log)."; exit 1; }; \
	  grep '^BUS ' $(LOGS)/7_6_bus_timing_$$corner.log; \
	done > $(HANDOFF_NEW)/output_timing.txt
	[ $$(grep -c '^BUS ' $(HANDOFF_NEW)/output_timing.txt) -eq 6 ] || { echo "Bus timing incomplete."; exit 1; }
	cd $(HANDOFF_NEW) && for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "Hand-off view $$view is missing or empty."; exit 1; }; \
	done
	TECH_LEF=$(call ORFS_VAR,TECH_LEF) VIEW_LEF=$(HANDOFF_NEW)/oboe_vtx.lef \
	  VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_NEW)/oboe_vtx_$(corner).lib)" \
	  $(OPENROAD) flow/views_read.tcl | tee $(LOGS)/7_5_views_read.log
	cd $(HANDOFF_NEW) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	rm -rf $(HANDOFF) && mv $(HANDOFF_NEW) $(HANDOFF)
	cp $< $@

.PHONY: handoff
handoff: $(STAMPS)/handoff.done

# ---------------------------------------------------------------- drop maps
# Sign-off's ir check writes each rail's voltage at every supply pin as a
# table only. make drop-maps draws each rail for both runs (func at the
# full-load workload, shift at the shift workload) in 10 um cells over the
# die, each cell at the worst drop inside it; the die's size comes from the
# whole run's report. Sign-off's ir runs at the typical corner, 1.20 V.
DROP_NOMINAL    := 1.20

.PHONY: drop-maps
drop-maps:
	mkdir -p $(REPORTS)
	for rail in VDD VSS; do \
	  python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/$$rail.voltage.csv $(REPORTS)/drop_func_$$rail.png \
	    --rail $$rail --nominal $(DROP_NOMINAL) --report $(SIGNOFF_OUT)/report.json && \
	  python3 scripts/drop_map.py $(SHIFT_OUT)/ir/$$rail.voltage.csv $(REPORTS)/drop_shift_$$rail.png \
	    --rail $$rail --nominal $(DROP_NOMINAL) --report $(SIGNOFF_OUT)/report.json || exit 1; \
	done
