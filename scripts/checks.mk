# Own checks of the flow's results, and their runs on damaged inputs

CHECK_STAGE ?= 6_route
ROUTED      ?= 1

.PHONY: check-floorplan check-flow check-faults

# Floorplan, scan and spare-cell targets on the placed database. The spares
# are compared with the final database, or where the level has not reached
# it yet, with its latest routed one.
SPARE_FINAL = build/$(LEVEL)/spares_final.txt
check-floorplan:
	@rm -f $(SPARE_FINAL)
	@for stage in 6_final 7_eco 6_route; do \
	  if [ -f build/$(LEVEL)/$$stage.odb ]; then \
	    DB=build/$(LEVEL)/$$stage.odb SPARE_LIST_OUT=$(SPARE_FINAL) \
	      $(PNR_RUN) scripts/spare_list.tcl > build/$(LEVEL)/spare_list.log 2>&1 || true; \
	    break; \
	  fi; \
	done
	util=$$(awk '$$1 == "2_floorplan" { sub("%", "", $$4); print $$4 }' build/$(LEVEL)/reports/summary.txt); \
	LEVEL=$(LEVEL) DB=build/$(LEVEL)/4_place.odb FLOORPLAN_UTIL=$$util SPARE_FINAL=$(SPARE_FINAL) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee build/$(LEVEL)/check_floorplan.log | grep -E '^(PASS|FAIL|flow figures)|check'

# constraints, macros, supplies, routes and slack of the last stage
check-flow:
	LEVEL=$(LEVEL) STAGE=$(CHECK_STAGE) ROUTED=$(ROUTED) \
	  $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee build/$(LEVEL)/check_flow.log | grep -E '^(PASS|FAIL|flow figures)|check'

# Each check must fail on its damaged input, with the failures named here.
check-faults:
	mkdir -p build/fault
	DB=build/rop_slice/6_final.odb SPARE_LIST_OUT=build/fault/spares_final_slice.txt \
	  $(PNR_RUN) scripts/spare_list.tcl > build/fault/spare_list.log 2>&1
	DB=build/rop_slice/4_place.odb DAMAGED=build/fault/damaged_slice.odb \
	  $(PNR_RUN) tests/cases/faults/floorplan_damage.tcl > build/fault/damage.log 2>&1
	! LEVEL=rop_slice DB=build/fault/damaged_slice.odb FLOORPLAN_UTIL=63.0 SPARE_FINAL=build/fault/spares_final_slice.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/fault/check_floorplan.log 2>&1
	grep -q '^FAIL pin_sides' build/fault/check_floorplan.log
	grep -q '^FAIL macro_orientation' build/fault/check_floorplan.log
	grep -q '^FAIL chains: scan_out\[3\]' build/fault/check_floorplan.log
	# one island taken out of the placed slice: every failure names it
	DB=build/rop_slice/4_place.odb DAMAGED=build/fault/spares_slice.odb ISLAND=5 \
	  $(PNR_RUN) tests/cases/faults/spares_damage.tcl > build/fault/spares_damage.log 2>&1
	! LEVEL=rop_slice DB=build/fault/spares_slice.odb FLOORPLAN_UTIL=63.0 SPARE_FINAL=build/fault/spares_final_slice.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/fault/check_spares.log 2>&1
	grep -qE '^FAIL spare_islands: [0-9]+ islands placed, [0-9]+ set; missing: island 5$$' build/fault/check_spares.log
	grep -qE '^FAIL spare_final: [0-9]+ spare cells and nets here, [0-9]+ in build/rop_slice/6_final.odb: island 5: 0 cells and nets only here, [1-9][0-9]* only in the final database$$' build/fault/check_spares.log
	test $$(grep -c '^FAIL' build/fault/check_spares.log) -eq 2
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
	@echo "check-faults: the floorplan, spare-cell and flow checks failed on their damaged inputs as expected"

# the test command of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
