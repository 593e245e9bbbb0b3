# Hold correlation between the flow's timing and sign-off's on the top's final
# database, and its fault run. HOLD_SIGNOFF names a sign-off run of the same
# layout (its --out, with the slack check run). Run record: hold-correlation-1.

HOLD_LEVEL   ?= rop_cluster
HOLD_SIGNOFF ?=
HOLD_OUT     ?= $(OWN)/hold_correlation
HOLD_COUNT   ?= 20
HOLD_LIMIT   ?= 2

.PHONY: own-hold-correlation own-fault-hold-correlation

# The flow's session as the final stage builds it (flow), the same with
# sign-off's extraction (extraction), and one corner a session with that
# extraction read first and each mode's reference registers resolved as the
# sign-off timer resolves them (fixed).
define hold_flow_session
LEVEL=$(HOLD_LEVEL) COUNT=$(HOLD_COUNT) ENDS=$(HOLD_OUT)/ends OUT=$(HOLD_OUT)/$(1) $(2) \
  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/hold_correlation.tcl > $(HOLD_OUT)/$(1).log 2>&1
endef

own-hold-correlation:
	@if [ -z "$(HOLD_SIGNOFF)" ]; then echo "FAIL hold correlation: no sign-off run given (HOLD_SIGNOFF)"; exit 1; fi
	@rm -rf $(HOLD_OUT); mkdir -p $(HOLD_OUT)/resolved
	python3 scripts/hold_correlation.py ends $(HOLD_SIGNOFF) $(HOLD_COUNT) $(HOLD_OUT)/ends
	LEVEL=$(HOLD_LEVEL) MODE=func CORNER=fast SPEF=$(HOLD_OUT)/resolved/extracted.spef EXTRACT=1 \
	  OUT=$(HOLD_OUT)/resolved/func_fast.sdc timeout $(OWN_TIMEOUT) env $(VIEWER_RUN) scripts/resolve_sdc.tcl \
	  > $(HOLD_OUT)/resolved/func_fast.log 2>&1
	for mode in shift func; do for corner in fast slow; do \
	  [ $$mode$$corner = funcfast ] && continue; \
	  LEVEL=$(HOLD_LEVEL) MODE=$$mode CORNER=$$corner SPEF=$(HOLD_OUT)/resolved/extracted.spef \
	    OUT=$(HOLD_OUT)/resolved/$${mode}_$$corner.sdc timeout $(OWN_TIMEOUT) env $(VIEWER_RUN) scripts/resolve_sdc.tcl \
	    > $(HOLD_OUT)/resolved/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; for file in shift_fast func_slow shift_slow; do test -s $(HOLD_OUT)/resolved/$$file.sdc; done
	$(call hold_flow_session,flow,SCENES="fast shift_fast slow" PARASITICS=flow) & \
	$(call hold_flow_session,extraction,SCENES="fast shift_fast slow" PARASITICS=flow SPEF=$(HOLD_OUT)/resolved/extracted.spef) & \
	$(call hold_flow_session,fixed,SCENES="fast shift_fast" LOADED=fast PARASITICS=flow ORDER=spef_first \
	  SPEF=$(HOLD_OUT)/resolved/extracted.spef RESOLVED=$(HOLD_OUT)/resolved) & \
	$(call hold_flow_session,fixed_slow,SCENES=slow LOADED=slow PARASITICS=flow ORDER=spef_first \
	  SPEF=$(HOLD_OUT)/resolved/extracted.spef RESOLVED=$(HOLD_OUT)/resolved) & \
	wait
	cp $(HOLD_OUT)/fixed_slow/slow.tsv $(HOLD_OUT)/fixed/
	python3 scripts/hold_correlation.py table $(HOLD_SIGNOFF) $(HOLD_LIMIT) flow=$(HOLD_OUT)/flow \
	  fixed=$(HOLD_OUT)/fixed extraction=$(HOLD_OUT)/extraction | tee $(HOLD_OUT)/table.txt

# A fixed run whose worst end reads 5 ps better than it did must fail the table.
own-fault-hold-correlation:
	@test -s $(HOLD_OUT)/fixed/shift_fast.tsv || { echo "FAIL hold correlation fault: no run in $(HOLD_OUT)"; exit 1; }
	@rm -rf $(HOLD_OUT)/fault; mkdir -p $(HOLD_OUT)/fault
	cp $(HOLD_OUT)/fixed/*.tsv $(HOLD_OUT)/fault/
	python3 tests/cases/faults/hold_correlation_damage.py $(HOLD_OUT)/fault/shift_fast.tsv
	! python3 scripts/hold_correlation.py table $(HOLD_SIGNOFF) 100 flow=$(HOLD_OUT)/flow \
	  fixed=$(HOLD_OUT)/fault extraction=$(HOLD_OUT)/extraction > $(HOLD_OUT)/fault.log 2>&1
	grep -q "FAIL fixed misses sign-off" $(HOLD_OUT)/fault.log
	@echo "own-fault-hold-correlation: the table failed on a run 105 ps off sign-off, as expected"
