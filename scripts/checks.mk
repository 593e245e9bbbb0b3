# Own checks of the flow's results, and their runs on damaged inputs

CHECK_STAGE ?= 6_route
ROUTED      ?= 1

.PHONY: check-floorplan check-flow check-faults

# floorplan and scan targets on the placed database
check-floorplan:
	util=$$(awk '$$1 == "2_floorplan" { sub("%", "", $$4); print $$4 }' build/$(LEVEL)/reports/summary.txt); \
	LEVEL=$(LEVEL) DB=build/$(LEVEL)/4_place.odb FLOORPLAN_UTIL=$$util \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee build/$(LEVEL)/check_floorplan.log | grep -E '^(PASS|FAIL|flow figures)|check'

# constraints, macros, supplies, routes and slack of the last stage
check-flow:
	LEVEL=$(LEVEL) STAGE=$(CHECK_STAGE) ROUTED=$(ROUTED) \
	  $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee build/$(LEVEL)/check_flow.log | grep -E '^(PASS|FAIL|flow figures)|check'

# Each check must fail on its damaged input, with the failures named here.
check-faults:
	mkdir -p build/fault
	DB=build/rop_slice/4_place.odb DAMAGED=build/fault/damaged_slice.odb \
	  $(PNR_RUN) tests/cases/faults/floorplan_damage.tcl > build/fault/damage.log 2>&1
	! LEVEL=rop_slice DB=build/fault/damaged_slice.odb FLOORPLAN_UTIL=63.0 \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/fault/check_floorplan.log 2>&1
	grep -q '^FAIL pin_sides' build/fault/check_floorplan.log
	grep -q '^FAIL macro_orientation' build/fault/check_floorplan.log
	grep -q '^FAIL chains: scan_out\[3\]' build/fault/check_floorplan.log
	sed -f tests/cases/faults/sdc_damage.sed constraints/rop_slice.func.sdc > build/fault/rop_slice.func.sdc
	! CHECK_SDC=build/fault/rop_slice.func.sdc LEVEL=rop_slice STAGE=4_place ROUTED=0 \
	  $(PNR_RUN) scripts/check_flow.tcl > build/fault/check_flow.log 2>&1
	grep -q '^FAIL sdc: 1 constraint' build/fault/check_flow.log
	grep -q '^FAIL constrained: 1 unconstrained' build/fault/check_flow.log
	sed -f tests/cases/faults/shift_reset_hold.sed constraints/rop_cluster.shift.sdc > build/fault/rop_cluster.shift.sdc
	! CHECK_SHIFT_SDC=build/fault/rop_cluster.shift.sdc LEVEL=rop_cluster STAGE=6_route ROUTED=1 \
	  $(PNR_RUN) scripts/check_flow.tcl > build/fault/check_flow_shift.log 2>&1
	grep -q '^FAIL hold_shift_fast: .* at u_resets\.' build/fault/check_flow_shift.log
	grep -q '^PASS hold_func_fast:' build/fault/check_flow_shift.log
	@echo "check-faults: the floorplan and flow checks failed on their damaged inputs as expected"

# the test command of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
