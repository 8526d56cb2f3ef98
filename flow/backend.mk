.PHONY: cts grt route final eco eco2 eco3

# the router's result depends on its thread count, so routing runs at a fixed count
ROUTE_CORES ?= 12

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done
eco2: $(STAMPS)/eco2.done
eco3: $(STAMPS)/eco3.done

CTS_INPUTS = cat $(STAMPS)/place.hash; sed -n '/^\# clock tree/,/^\# global route/p' flow/config.mk; \
  sha256sum flow/tcl/clock.tcl flow/tcl/eco_procs.tcl flow/tcl/setup.tcl constraints/flow.sdc constraints/func.sdc
GRT_INPUTS = cat $(STAMPS)/cts.hash; sed -n '/^\# global route/,/^\# detailed route/p' flow/config.mk; \
  sha256sum flow/tcl/route.tcl flow/tcl/clock_rules.tcl
ROUTE_INPUTS = cat $(STAMPS)/grt.hash; sed -n '/^\# detailed route/,/^\# finishing/p' flow/config.mk
FINAL_INPUTS = cat $(STAMPS)/route.hash; sed -n '/^\# finishing/,$$$$p' flow/config.mk
ECO_REPAIR_INPUTS = cat $(STAMPS)/final.hash; sha256sum flow/tcl/eco.tcl flow/tcl/eco_procs.tcl \
  flow/tcl/eco_timing.tcl constraints/func.sdc constraints/shift.sdc
ECO_ROUTE_INPUTS = cat $(STAMPS)/eco_repair.hash; sha256sum flow/tcl/eco_route.tcl
ECO_INPUTS = cat $(STAMPS)/eco_route.hash; sha256sum flow/tcl/eco_after.tcl
ECO2_REPAIR_INPUTS = cat $(STAMPS)/final.hash; sha256sum flow/tcl/eco2.tcl flow/tcl/eco_procs.tcl flow/tcl/eco_slew.tcl \
  flow/tcl/eco_timing.tcl constraints/func.sdc constraints/shift.sdc
ECO2_ROUTE_INPUTS = cat $(STAMPS)/eco2_repair.hash; sha256sum flow/tcl/eco_route.tcl
ECO2_INPUTS = cat $(STAMPS)/eco2_route.hash; sha256sum flow/tcl/eco_after.tcl
ECO3_REPAIR_INPUTS = cat $(STAMPS)/eco2.hash; sha256sum flow/tcl/eco3.tcl flow/tcl/eco_procs.tcl flow/tcl/eco_slew.tcl \
  flow/tcl/eco_timing.tcl constraints/func.sdc
ECO3_ROUTE_INPUTS = cat $(STAMPS)/eco3_repair.hash; sha256sum flow/tcl/eco_route.tcl
ECO3_INPUTS = cat $(STAMPS)/eco3_route.hash; sha256sum flow/tcl/eco_after.tcl

$(eval $(call stage_hash,cts,$(CTS_INPUTS),$(STAMPS)/place.hash))
$(eval $(call stage_hash,grt,$(GRT_INPUTS),$(STAMPS)/cts.hash))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),$(STAMPS)/grt.hash))
$(eval $(call stage_hash,final,$(FINAL_INPUTS),$(STAMPS)/route.hash))
$(eval $(call stage_hash,eco_repair,$(ECO_REPAIR_INPUTS),$(STAMPS)/final.hash))
$(eval $(call stage_hash,eco_route,$(ECO_ROUTE_INPUTS),$(STAMPS)/eco_repair.hash))
$(eval $(call stage_hash,eco,$(ECO_INPUTS),$(STAMPS)/eco_route.hash))
$(eval $(call stage_hash,eco2_repair,$(ECO2_REPAIR_INPUTS),$(STAMPS)/final.hash))
$(eval $(call stage_hash,eco2_route,$(ECO2_ROUTE_INPUTS),$(STAMPS)/eco2_repair.hash))
$(eval $(call stage_hash,eco2,$(ECO2_INPUTS),$(STAMPS)/eco2_route.hash))
$(eval $(call stage_hash,eco3_repair,$(ECO3_REPAIR_INPUTS),$(STAMPS)/eco2.hash))
$(eval $(call stage_hash,eco3_route,$(ECO3_ROUTE_INPUTS),$(STAMPS)/eco3_repair.hash))
$(eval $(call stage_hash,eco3,$(ECO3_INPUTS),$(STAMPS)/eco3_route.hash))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	$(call ORFS_RUN,flow/tcl/tree.tcl,4_report)
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# timing ECO on the routed database, finished by ORFS as a flow variant of its own
ECO_RESULTS := $(BUILD)/results/asap7/barasat_sq/eco

# three sessions, each saving its database: the repair with the timer and both corners'
# parasitics, the router alone (beside the timer it ran out of memory), and the figures
$(STAMPS)/eco_repair.done: $(STAMPS)/eco_repair.hash $(STAMPS)/final.done
	rm -f $(ECO_RESULTS)/*
	$(call ORFS_RUN,flow/tcl/eco.tcl,7_eco) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco ECO_SOURCE=$(RESULTS)/6_final.odb
	touch $@

$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.hash $(STAMPS)/eco_repair.done
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_route.tcl,7_eco_route) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/eco_route.done
	rm -f $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_after.tcl,7_eco_after) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# the round with the clock moves, on the flow's final database, as a flow variant of its own
ECO2_RESULTS := $(BUILD)/results/asap7/barasat_sq/eco2

$(STAMPS)/eco2_repair.done: $(STAMPS)/eco2_repair.hash $(STAMPS)/final.done
	rm -f $(ECO2_RESULTS)/*
	$(call ORFS_RUN,flow/tcl/eco2.tcl,7_eco) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco2 ECO_SOURCE=$(RESULTS)/6_final.odb
	touch $@

$(STAMPS)/eco2_route.done: $(STAMPS)/eco2_route.hash $(STAMPS)/eco2_repair.done
	rm -f $(ECO2_RESULTS)/6_* $(ECO2_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_route.tcl,7_eco_route) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco2
	touch $@

$(STAMPS)/eco2.done: $(STAMPS)/eco2.hash $(STAMPS)/eco2_route.done
	rm -f $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.* $(ECO2_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_after.tcl,7_eco_after) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco2
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco2 do-6_report
	$(ORFS) FLOW_VARIANT=eco2 do-gds
	touch $@

# third round, slew only, on the second round's routed database
ECO3_RESULTS := $(BUILD)/results/asap7/barasat_sq/eco3

$(STAMPS)/eco3_repair.done: $(STAMPS)/eco3_repair.hash $(STAMPS)/eco2.done
	rm -f $(ECO3_RESULTS)/*
	$(call ORFS_RUN,flow/tcl/eco3.tcl,7_eco) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco3 ECO_SOURCE=$(ECO2_RESULTS)/6_final.odb
	touch $@

$(STAMPS)/eco3_route.done: $(STAMPS)/eco3_route.hash $(STAMPS)/eco3_repair.done
	rm -f $(ECO3_RESULTS)/6_* $(ECO3_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_route.tcl,7_eco_route) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco3
	touch $@

$(STAMPS)/eco3.done: $(STAMPS)/eco3.hash $(STAMPS)/eco3_route.done
	rm -f $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.* $(ECO3_RESULTS)/7_eco_after.spef
	$(call ORFS_RUN,flow/tcl/eco_after.tcl,7_eco_after) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco3
	cp $(RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco3 do-6_report
	$(ORFS) FLOW_VARIANT=eco3 do-gds
	touch $@
