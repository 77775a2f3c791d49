# ---------------------------------------------------------------------------
# checks.mk  clock, hold buffer and shift drop checks after placement
# ---------------------------------------------------------------------------

# Included by the Makefile after its stages, whose stage_hash, paths and
# tool settings it uses. The checks read the final database (stage stamp
# final) by default, the clock tree's with CHECK_STAGE=cts and the routed
# one with CHECK_STAGE=route. The stage's SPEF is read where it exists,
# otherwise the checks estimate or extract the parasitics themselves.

CHECK_STAGE    ?= final
CHECK_DB_cts   := 4_cts
CHECK_DB_route := 5_route
CHECK_DB_final := 6_final
CHECK_ODB      ?= $(RESULTS)/$(CHECK_DB_$(CHECK_STAGE)).odb
CHECK_SPEF     ?= $(wildcard $(RESULTS)/$(CHECK_DB_$(CHECK_STAGE)).spef)
CHECK_WORK     := $(WORK)/checks/$(CHECK_STAGE)

# Shift activity: the chain simulation's dump, which make signoff takes
# from the final netlist (SCAN_SIM_NETLIST)
SHIFT_VCD      ?= $(WORK)/chain_sim/shift_activity.vcd

CHECK_ENV       = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_WORK=$(CHECK_WORK)

# ---------------------------------------------------------------- clocks
# Shift group skew, SRAM clock lead and slew, link_clk insertion
$(eval $(call stage_hash,check_clocks_$(CHECK_STAGE),scripts/check_clocks.tcl flow/cut_resistance.tcl constraints/func.sdc \
  constraints/shift.sdc $(CHECK_ODB) $(CHECK_SPEF),$(CHECK_STAGE),$(REPORTS)/check_clocks_$(CHECK_STAGE).txt))

$(STAMPS)/check_clocks_$(CHECK_STAGE).done: $(STAMPS)/check_clocks_$(CHECK_STAGE).hash
	mkdir -p $(CHECK_WORK)
	$(FLOW_ENV) $(CHECK_ENV) $(OPENROAD) scripts/check_clocks.tcl \
	  | tee $(REPORTS)/check_clocks_$(CHECK_STAGE).txt
	cp $< $@

# ---------------------------------------------------------------- hold buffers
$(eval $(call stage_hash,check_hold_$(CHECK_STAGE),scripts/check_hold_buffers.py $(CHECK_ODB),$(CHECK_STAGE),$(REPORTS)/check_hold_$(CHECK_STAGE).txt))

$(STAMPS)/check_hold_$(CHECK_STAGE).done: $(STAMPS)/check_hold_$(CHECK_STAGE).hash
	openroad -no_init -exit -python scripts/check_hold_buffers.py $(CHECK_ODB) \
	  | tee $(REPORTS)/check_hold_$(CHECK_STAGE).txt
	cp $< $@

# ---------------------------------------------------------------- shift drop
# Stands in for the sign-off drop check in shift mode, which cannot take
# the chain simulation as its workload.
$(eval $(call stage_hash,check_shift_ir_$(CHECK_STAGE),scripts/shift_ir.tcl constraints/shift.sdc \
  $(CHECK_ODB) $(CHECK_SPEF) $(SHIFT_VCD),$(CHECK_STAGE) chain_sim,$(REPORTS)/check_shift_ir_$(CHECK_STAGE).txt))

$(STAMPS)/check_shift_ir_$(CHECK_STAGE).done: $(STAMPS)/check_shift_ir_$(CHECK_STAGE).hash
	mkdir -p $(CHECK_WORK)
	$(CHECK_ENV) CHECK_VCD=$(SHIFT_VCD) $(OPENROAD) scripts/shift_ir.tcl \
	  | tee $(REPORTS)/check_shift_ir_$(CHECK_STAGE).txt
	cp $< $@

# ---------------------------------------------------------------- one-corner timing
# Slack of every mode at each corner, one session each, for the run records
TIMING_MODES   := func shift capture

$(eval $(call stage_hash,corner_timing_$(CHECK_STAGE),flow/corner_timing.tcl \
  $(foreach m,$(TIMING_MODES),constraints/$(m).sdc) $(CHECK_ODB) $(CHECK_SPEF),$(CHECK_STAGE),$(REPORTS)/corner_timing_$(CHECK_STAGE).txt))

$(STAMPS)/corner_timing_$(CHECK_STAGE).done: $(STAMPS)/corner_timing_$(CHECK_STAGE).hash
	mkdir -p $(CHECK_WORK)
	rm -f $(REPORTS)/corner_timing_$(CHECK_STAGE).txt
	for mode in $(TIMING_MODES); do \
	  for corner in slow fast; do \
	    libs=$$([ $$corner = slow ] && echo $(call ORFS_VAR,SLOW_LIB_FILES) || echo $(call ORFS_VAR,FAST_LIB_FILES)); \
	    $(CHECK_ENV) TIMING_CORNER=$$corner TIMING_LIBS="$$libs" TIMING_SDC=constraints/$$mode.sdc \
	      $(OPENROAD) flow/corner_timing.tcl > $(CHECK_WORK)/timing_$${mode}_$$corner.log 2>&1; \
	    grep '^TIMING ' $(CHECK_WORK)/timing_$${mode}_$$corner.log \
	      || { echo "no timing summary in $(CHECK_WORK)/timing_$${mode}_$$corner.log"; exit 1; }; \
	  done; \
	done | tee $(REPORTS)/corner_timing_$(CHECK_STAGE).txt
	cp $< $@

.PHONY: check-clocks check-hold check-shift-ir corner-timing
corner-timing: $(STAMPS)/corner_timing_$(CHECK_STAGE).done
check-clocks: $(STAMPS)/check_clocks_$(CHECK_STAGE).done
check-hold: $(STAMPS)/check_hold_$(CHECK_STAGE).done
check-shift-ir: $(STAMPS)/check_shift_ir_$(CHECK_STAGE).done
