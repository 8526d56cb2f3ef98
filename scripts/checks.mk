.PHONY: scan-shift four-state activity vt-share utilization power clock-report ir-map project-checks project-checks-bad \
  extra-runs extra-runs-bad bank-equiv bank-equiv-bad dispatch-equiv dispatch-equiv-bad

FINAL_DB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
ACTIVITY ?= build/activity
FULL_VCD ?= $(ACTIVITY)/workload.vcd
QUARTER_VCD ?= $(ACTIVITY)/quarter.vcd
IDLE_VCD ?= $(ACTIVITY)/idle.vcd
VCD_SCOPE ?= barasat_sq_tb/dut
IR_FOLDER ?= build/signoff/barasat_sq/ir
IR_PICTURES ?= runs

FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --work build/scan_shift

four-state:
	python3 scripts/four_state.py

# bench cases on the RTL outside the thirteen runs of the sign-off bench, which runs each of its
# cases on two netlists from four starts and once for each mutant: the event counters driven
# past 0xFFFF (170,000 cycles)
EXTRA_RUNS ?= counters
EXTRA_RUN_WORK ?= build/extra_run

extra-runs:
	status=0; for test in $(EXTRA_RUNS); do \
	  python3 scripts/extra_run.py --test $$test --work $(EXTRA_RUN_WORK) || status=1; \
	done; exit $$status

extra-runs-bad:
	@mkdir -p $(CI_LOG)
	! python3 scripts/extra_run.py --test counters --patch tests/cases/counters_wrapping.patch \
	  --work $(EXTRA_RUN_WORK)_bad > $(CI_LOG)/counters_bad.log 2>&1
	grep -q "register 28 mismatch" $(CI_LOG)/counters_bad.log
	@echo "counters run fails on its bad input, as it must"

# induction proof of the bank against its frozen version, both copies reading the same macro data,
# with a macro's address compared only while that macro is enabled
BANK_EQUIV_WORK ?= build/bank_equiv

bank-equiv:
	python3 scripts/bank_equiv.py --work $(BANK_EQUIV_WORK)

bank-equiv-bad:
	@mkdir -p $(CI_LOG)
	! python3 scripts/bank_equiv.py --patch tests/cases/bank_address_in_merge.patch \
	  --work $(BANK_EQUIV_WORK)_bad > $(CI_LOG)/bank_equiv_bad.log 2>&1
	grep -q "macro pins differ at u_data0" $(CI_LOG)/bank_equiv_bad.log
	@echo "bank proof fails on its bad input, as it must"

# combinational proof of the dispatcher against a copy with the mutants check's survivor in it,
# every port and register value free
DISPATCH_EQUIV_WORK ?= build/dispatch_equiv

dispatch-equiv:
	python3 scripts/dispatch_equiv.py --work $(DISPATCH_EQUIV_WORK)

dispatch-equiv-bad:
	@mkdir -p $(CI_LOG)
	! python3 scripts/dispatch_equiv.py --patch tests/cases/dispatch_picked_head_bit.patch \
	  --work $(DISPATCH_EQUIV_WORK)_bad > $(CI_LOG)/dispatch_equiv_bad.log 2>&1
	grep -q "outputs differ: .*pick_bank" $(CI_LOG)/dispatch_equiv_bad.log
	@echo "dispatch proof fails on its bad input, as it must"

activity:
	for test in workload quarter idle; do \
	  python3 scripts/activity.py $(FINAL_NETLIST) --test $$test --work $(ACTIVITY) || exit 1; \
	done

vt-share:
	$(call ORFS_RUN,scripts/vt_share.tcl,vt_share) VT_DB=$(FINAL_DB)

utilization:
	$(call ORFS_RUN,scripts/utilization.tcl,utilization) FLOORPLAN_DB=$(FLOORPLAN_DB) FINAL_DB=$(FINAL_DB)

power:
	$(call ORFS_RUN,scripts/power.tcl,power) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) \
	  FULL_VCD=$(FULL_VCD) QUARTER_VCD=$(QUARTER_VCD) IDLE_VCD=$(IDLE_VCD) VCD_SCOPE=$(VCD_SCOPE)

clock-report:
	$(call ORFS_RUN,scripts/clock_report.tcl,clock_report) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF)

ir-map:
	$(PYTHON_EXE) scripts/ir_map.py --ir $(IR_FOLDER) --out $(IR_PICTURES)

# every check runs, whatever the one before it gave
PROJECT_CHECKS ?= scan-shift four-state activity vt-share utilization power clock-report ir-map view-check

project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) -j1 $$check || { status=1; echo "project check $$check failed"; }; \
	done; \
	exit $$status

# each check once on its bad input, where it must fail
project-checks-bad:
	@mkdir -p $(CI_LOG)
	! $(MAKE) -j1 vt-share FINAL_DB=tests/cases/vt/slvt_heavy.def > $(CI_LOG)/vt_share_bad.log 2>&1
	grep -q "VT SHARE FAIL: SLVT share" $(CI_LOG)/vt_share_bad.log
	! $(MAKE) -j1 utilization FLOORPLAN_DB=tests/cases/utilization/few_cells.def > $(CI_LOG)/utilization_bad.log 2>&1
	grep -q "UTILIZATION FAIL: floorplan utilization" $(CI_LOG)/utilization_bad.log
	! $(MAKE) -j1 power FULL_VCD=tests/cases/power/ports_only.vcd > $(CI_LOG)/power_bad.log 2>&1
	grep -q "POWER FAIL: full VCD gives the activity of" $(CI_LOG)/power_bad.log
	! $(MAKE) -j1 clock-report FINAL_SPEF=tests/cases/clock_report/one_net.spef > $(CI_LOG)/clock_report_bad.log 2>&1
	grep -q "CLOCK REPORT FAIL: .*without parasitics" $(CI_LOG)/clock_report_bad.log
	! $(PYTHON_EXE) scripts/ir_map.py --ir tests/cases/ir_map --out $(CI_LOG)/ir_map_bad > $(CI_LOG)/ir_map_bad.log 2>&1
	grep -q "VDD.voltage.csv line 3 is not x, y and voltage" $(CI_LOG)/ir_map_bad.log
	mkdir -p build/scan_shift_bad build/activity_bad
	python3 tests/cases/netlist/break_netlist.py scan_swap $(FINAL_NETLIST) build/scan_shift_bad/scan_swap.v
	! python3 scripts/scan_shift.py build/scan_shift_bad/scan_swap.v --work build/scan_shift_bad/scan_swap > $(CI_LOG)/scan_swap_bad.log 2>&1
	grep -q "chain 3 ends at scan_out\[4\]" $(CI_LOG)/scan_swap_bad.log
	python3 tests/cases/netlist/break_netlist.py scan_enable $(FINAL_NETLIST) build/scan_shift_bad/scan_enable.v
	! python3 scripts/scan_shift.py build/scan_shift_bad/scan_enable.v --work build/scan_shift_bad/scan_enable > $(CI_LOG)/scan_enable_bad.log 2>&1
	grep -q "^ *3 .*FAIL" $(CI_LOG)/scan_enable_bad.log
	python3 tests/cases/netlist/break_netlist.py dispatch_data $(FINAL_NETLIST) build/activity_bad/dispatch_data.v
	! python3 scripts/activity.py build/activity_bad/dispatch_data.v --test workload --work build/activity_bad > $(CI_LOG)/activity_bad.log 2>&1
	grep -q "BENCH FAIL" $(CI_LOG)/activity_bad.log
	$(MAKE) -j1 view-check-bad
	@echo "project checks fail on their bad inputs, as they must"
