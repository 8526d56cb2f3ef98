FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3
NUM_CORES ?= 8
TRACKER_ENTRIES ?= 48
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/barasat_sq/base
LOGS := $(BUILD)/logs/asap7/barasat_sq/base
REPORTS := $(BUILD)/reports/asap7/barasat_sq/base
SIGNOFF_CONFIG := signoff/barasat_sq.toml

# the database that is measured and handed over: the routed ECO with the clock moves (eco2),
# the ECO without them (eco), the slew round on eco2 (eco3, outside the build since eco2 took
# over its slew repair), or the flow's own final database (base); eco and eco2 both start
# from the final database
FINAL_VARIANT ?= eco2
FINAL_RESULTS = $(BUILD)/results/asap7/barasat_sq/$(FINAL_VARIANT)
FINAL_STAMP = $(STAMPS)/$(if $(filter eco eco2 eco3,$(FINAL_VARIANT)),$(FINAL_VARIANT),final).done

# the platform sets DONT_USE_CELLS outright, so the list is passed here, with DFFHQx4,
# which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(RTL_FILES)" TRACKER_ENTRIES=$(TRACKER_ENTRIES)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place ci-flow early check-floorplan drc-map picture routed-picture picture-units model bench clean FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# content hashes of each stage's inputs, the stage before included. A hash file is
# rewritten only when its content changes, so make reruns a stage on content alone.
define stage_hash
$(STAMPS)/$(1).hash: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ $(2); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

YOSYS_INPUTS = sha256sum $(RTL_FILES) flow/tcl/synth.tcl; \
  sed '/^\# timing corners/,$$$$d' flow/config.mk; echo '$(TRACKER_ENTRIES) $(DONT_USE_CELLS)'
SYNTH_INPUTS = cat $(STAMPS)/yosys.hash; sha256sum constraints/flow.sdc constraints/func.sdc
FLOORPLAN_INPUTS = cat $(STAMPS)/synth.hash; sed '/^\# placement/,$$$$d' flow/config.mk; \
  sha256sum flow/tcl/setup.tcl flow/tcl/floorplan.tcl flow/tcl/scan.tcl flow/tcl/stage_gates.tcl flow/tcl/pdn.tcl
GLOBAL_PLACE_INPUTS = cat $(STAMPS)/floorplan.hash; sed '/^\# detailed placement/,$$$$d' flow/config.mk
PLACE_INPUTS = cat $(STAMPS)/global_place.hash; sed -n '/^\# detailed placement/,/^\# clock tree/p' flow/config.mk; \
  sha256sum flow/tcl/port_buffers.tcl

$(eval $(call stage_hash,yosys,$(YOSYS_INPUTS),))
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(STAMPS)/yosys.hash))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth.hash))
$(eval $(call stage_hash,global_place,$(GLOBAL_PLACE_INPUTS),$(STAMPS)/floorplan.hash))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(STAMPS)/global_place.hash))

$(STAMPS)/yosys.done: $(STAMPS)/yosys.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# the netlist in the database takes the constraints of the moment, not those of the yosys run
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/yosys.done
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call ORFS_RUN,flow/tcl/report.tcl,3_report)
	touch $@

# the flow through global placement, held to its constraints, macros and supplies
ci-flow: $(STAMPS)/global_place.done
	status=0; for sdc in constraints/flow.sdc constraints/func.sdc constraints/shift.sdc; do \
	  $(call ORFS_RUN,flow/tcl/ci_check.tcl,3_ci_check_$$(basename $$sdc .sdc)) CHECK_SDC=$$sdc || status=1; \
	done; mkdir -p $(CI_STATUS); echo $$status >$(CI_STATUS)/flow; exit $$status

early: $(STAMPS)/global_place.done
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb

FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
PLACED_DB ?= $(RESULTS)/3_place.odb

check-floorplan: $(STAMPS)/place.done
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan) FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB)

picture: $(STAMPS)/place.done
	$(call ORFS_RUN,flow/tcl/picture.tcl,picture)
	$(PYTHON_EXE) flow/picture.py $(BUILD)/objects/asap7/barasat_sq/base/3_place.boxes runs/placed.png

# the router's violations after one of its passes, by rule, layer and place
DRC_PASS ?= 1
drc-map:
	$(PYTHON_EXE) flow/drc_map.py $(REPORTS)/5_route_drc.rpt-$(DRC_PASS).rpt $(REPORTS)/5_1_macros.boxes \
	  runs/drc_pass$(DRC_PASS).png

# signal metals M2 to M7 of the final GDS
routed-picture: $(FINAL_STAMP)
	$(PYTHON_EXE) flow/routed_picture.py $(FINAL_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/routed.png

# the final database with its macros, its cells by the unit in their names, and its pins
UNIT_BOXES := $(BUILD)/objects/asap7/barasat_sq/base/6_final.units

picture-units: $(FINAL_STAMP)
	$(call ORFS_RUN,flow/tcl/unit_boxes.tcl,unit_boxes) UNITS_DB=$(FINAL_RESULTS)/6_final.odb UNITS_BOXES=$(UNIT_BOXES)
	$(PYTHON_EXE) flow/unit_picture.py $(UNIT_BOXES) runs/units.png

model:
	$(MAKE) -C model/murphi

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out build/signoff-bench

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# continuous integration: the function checks and the flow through global placement run
# side by side; each project check is also run once on its bad input and must fail there.
# ORFS stages are run with -j1, since its do- targets of one call race under a parallel make.
CI_CORES ?= 6
CI_LOG := build/ci
CI_STATUS := $(CI_LOG)/status

# each check writes its exit status to $(CI_STATUS) for .ci/run to count. A failed check
# lets the ones after it run and fails its lane at the end, and -k keeps the other lane going.
CI_FUNCTION_CHECKS := signoff model four-state four-state-bad counters counters-bad bank-equiv bank-equiv-bad \
  dispatch-equiv dispatch-equiv-bad
CI_LAYOUT_CHECKS := flow early floorplan floorplan-bad floorplan-rails-bad constraints-bad
ci_verdict = for check in $(1); do test "$$(cat $(CI_STATUS)/$$check)" = 0 || exit 1; done

.PHONY: ci ci-function ci-layout

ci:
	@rm -rf $(CI_STATUS)
	@mkdir -p $(CI_STATUS)
	$(MAKE) -j2 -k --output-sync=target ci-function ci-layout

ci-function:
	@mkdir -p $(CI_STATUS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff-ci; \
	  echo $$? >$(CI_STATUS)/signoff
	python3 -m pytest -q model/test_sq_model.py; echo $$? >$(CI_STATUS)/model
	python3 scripts/four_state.py; echo $$? >$(CI_STATUS)/four-state
	! python3 scripts/four_state.py --patch tests/cases/four_state_unreset_request.patch --work build/four_state_bad > $(CI_LOG)/four_state_bad.log 2>&1 \
	  && grep -q "reg_ack" $(CI_LOG)/four_state_bad.log \
	  && echo "four-state check fails on its bad input, as it must"; echo $$? >$(CI_STATUS)/four-state-bad
	$(MAKE) -j1 extra-runs EXTRA_RUNS=counters; echo $$? >$(CI_STATUS)/counters
	$(MAKE) -j1 extra-runs-bad; echo $$? >$(CI_STATUS)/counters-bad
	$(MAKE) -j1 bank-equiv; echo $$? >$(CI_STATUS)/bank-equiv
	$(MAKE) -j1 bank-equiv-bad; echo $$? >$(CI_STATUS)/bank-equiv-bad
	$(MAKE) -j1 dispatch-equiv; echo $$? >$(CI_STATUS)/dispatch-equiv
	$(MAKE) -j1 dispatch-equiv-bad; echo $$? >$(CI_STATUS)/dispatch-equiv-bad
	@$(call ci_verdict,$(CI_FUNCTION_CHECKS))

ci-layout: ci-flow
	$(MAKE) -j1 early; echo $$? >$(CI_STATUS)/early
	$(MAKE) -j1 check-floorplan; echo $$? >$(CI_STATUS)/floorplan
	! $(MAKE) -j1 check-floorplan PLACED_DB=tests/cases/floorplan/mirrored_d0.def > $(CI_LOG)/floorplan_bad.log 2>&1 \
	  && grep -q "FLOORPLAN FAIL: .*not MY" $(CI_LOG)/floorplan_bad.log \
	  && echo "floorplan check fails on its bad input, as it must"; echo $$? >$(CI_STATUS)/floorplan-bad
	! $(MAKE) -j1 check-floorplan PLACED_DB=tests/cases/floorplan/rail_gap.def > $(CI_LOG)/floorplan_rails_bad.log 2>&1 \
	  && grep -q "FLOORPLAN FAIL: VSS rail at y = 86.400 um has no via up over 48.60 um" $(CI_LOG)/floorplan_rails_bad.log \
	  && echo "floorplan check's rail rule fails on its bad input, as it must"; echo $$? >$(CI_STATUS)/floorplan-rails-bad
	! $(call ORFS_RUN,flow/tcl/ci_check.tcl,3_ci_check_bad) CHECK_SDC=tests/cases/constraints/unmatched.sdc > $(CI_LOG)/constraints_bad.log 2>&1 \
	  && grep -q "CI-FLOW FAIL: .*STA-0349" $(CI_LOG)/constraints_bad.log \
	  && echo "constraint check fails on its bad input, as it must"; echo $$? >$(CI_STATUS)/constraints-bad
	@$(call ci_verdict,$(CI_LAYOUT_CHECKS))

# clock tree, routing and finishing stages
-include flow/backend.mk


# layout targets that sign-off does not measure
include scripts/checks.mk

# views handed to chip integration
include flow/handoff.mk

# sign-off from a clean checkout: every stage, the hand-off views, the sign-off run and
# the project's own checks, each of which runs whatever the one before it gave
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run

# The three hand-off sessions run side by side, and the project checks beside the
# sign-off run, except the IR-drop pictures, which are drawn from its results.
signoff: $(FINAL_STAMP)
	status=0; \
	$(MAKE) -j3 handoff || status=1; \
	$(MAKE) -j2 -k --output-sync=target signoff-run project-checks-all \
	  PROJECT_CHECKS="$(filter-out ir-map,$(PROJECT_CHECKS))" || status=1; \
	$(MAKE) -j1 ir-map || status=1; \
	exit $$status

.PHONY: project-checks-all
project-checks-all:
	status=0; \
	$(MAKE) -j1 project-checks || status=1; \
	$(MAKE) -j1 project-checks-bad || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FINAL_VARIANT) $(SIGNOFF_FLAGS)
