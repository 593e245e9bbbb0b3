# Hold correlation between the flow's final timing and sign-off's, end by
# end, and its fault run. HOLD_SIGNOFF names a sign-off run of the same layout
# (its --out, with the slack check run). The flow's session is that of the
# final report: sign-off's extraction, and each mode's constraints resolved at
# each corner by sign-off's timer (the level's timing_6_final folder).

HOLD_LEVEL   ?= rop_cluster
HOLD_SIGNOFF ?= build/signoff/$(HOLD_LEVEL)
HOLD_OUT     ?= $(OWN)/hold_correlation/$(HOLD_LEVEL)
HOLD_COUNT   ?= 20
HOLD_LIMIT   ?= 2

.PHONY: own-hold-correlation own-fault-hold-correlation

own-hold-correlation:
	@test -s $(HOLD_SIGNOFF)/report.json || { echo "FAIL hold correlation: no sign-off run in $(HOLD_SIGNOFF)"; exit 1; }
	@test -f build/$(HOLD_LEVEL)/timing_6_final/done || \
	  { echo "FAIL hold correlation: no resolved constraints in build/$(HOLD_LEVEL)/timing_6_final"; exit 1; }
	@rm -rf $(HOLD_OUT); mkdir -p $(HOLD_OUT)
	python3 scripts/hold_correlation.py ends $(HOLD_SIGNOFF) $(HOLD_COUNT) $(HOLD_OUT)/ends
	LEVEL=$(HOLD_LEVEL) COUNT=$(HOLD_COUNT) ENDS=$(HOLD_OUT)/ends OUT=$(HOLD_OUT)/flow SCENES="fast shift_fast slow" \
	  PARASITICS=flow SPEF=build/$(HOLD_LEVEL)/6_final.spef RESOLVED=build/$(HOLD_LEVEL)/timing_6_final \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/hold_correlation.tcl > $(HOLD_OUT)/flow.log 2>&1 || \
	  { tail -n 20 $(HOLD_OUT)/flow.log; exit 1; }
	python3 scripts/hold_correlation.py table $(HOLD_SIGNOFF) $(HOLD_LIMIT) flow=$(HOLD_OUT)/flow | tee $(HOLD_OUT)/table.txt

# A flow run whose worst end reads 5 ps better than sign-off's must fail the
# table.
own-fault-hold-correlation:
	@test -s $(HOLD_OUT)/flow/shift_fast.tsv || { echo "FAIL hold correlation fault: no run in $(HOLD_OUT)"; exit 1; }
	@rm -rf $(HOLD_OUT)/fault; mkdir -p $(HOLD_OUT)/fault
	cp $(HOLD_OUT)/flow/*.tsv $(HOLD_OUT)/fault/
	python3 tests/cases/faults/hold_correlation_damage.py $(HOLD_OUT)/fault/shift_fast.tsv 5
	! python3 scripts/hold_correlation.py table $(HOLD_SIGNOFF) $(HOLD_LIMIT) flow=$(HOLD_OUT)/fault > $(HOLD_OUT)/fault.log 2>&1
	grep -q "FAIL flow misses sign-off" $(HOLD_OUT)/fault.log
	@echo "own-fault-hold-correlation: the table failed on a run 5 ps off sign-off, as expected"
