# Clock insertion delay and skew of both levels at every corner, and its
# fault run

CLOCK_OUT              ?= $(OWN)/clock
CLOCK_FAULT            ?= $(OWN_FAULT)/clock
CLOCK_LEVELS           ?= rop_slice rop_cluster
CLOCK_PORT_UNANNOTATED := 4
CLOCK_DB_rop_slice     ?= build/rop_slice/6_final.odb
CLOCK_DB_rop_cluster   ?= build/rop_cluster/6_final.odb
CLOCK_SPEF_rop_slice   ?= build/rop_slice/6_final.spef
CLOCK_SPEF_rop_cluster ?= build/rop_cluster/6_final.spef

# clocks of the functional mode that must reach registers
CLOCK_NAMES_rop_slice   := clk
CLOCK_NAMES_rop_cluster := clk ctl_clk

clock_corners = echo 'source flow/lib/kit.tcl; puts $$kit_corners' | tclsh 2>/dev/null || true

# one session: level $(1) at the corner in the shell's $$corner
define clock_session
( LEVEL=$(1) CORNER=$$corner DB=$(CLOCK_DB_$(1)) SPEF=$(CLOCK_SPEF_$(1)) \
  PORT_UNANNOTATED=$(CLOCK_PORT_UNANNOTATED) OUT=$(CLOCK_OUT)/$(1)_$$corner \
  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_OUT)/$(1)_$$corner.log 2>&1 && \
  echo 0 > $(CLOCK_OUT)/$(1)_$$corner.status || echo $$? > $(CLOCK_OUT)/$(1)_$$corner.status ) &
endef

# Verdicts of level $(1) at every corner, and its report from the sessions'
# tables. A check without exactly one verdict line fails.
define clock_level
for corner in $$corners; do \
  run=$(CLOCK_OUT)/$(1)_$$corner; \
  code=$$(cat $$run.status 2>/dev/null || echo none); \
  case $$code in \
    0) ;; \
    124) echo "FAIL $(1) $$corner session: timed out after $(OWN_TIMEOUT) s" >> $$run.verdicts ;; \
    *) error=$$(grep -E '^Error|ERROR' $$run.log | tail -n 1 || true); \
       echo "FAIL $(1) $$corner session: ended with $$code$${error:+: $$error}" >> $$run.verdicts ;; \
  esac; \
  grep -E "^(PASS|FAIL) $(1) $$corner " $$run.log >> $$run.verdicts || true; \
  for check in parasitics registers $(CLOCK_NAMES_$(1)); do \
    if [ $$(grep -cE "^(PASS|FAIL) $(1) $$corner $$check: " $$run.verdicts) -ne 1 ]; then \
      echo "FAIL $(1) $$corner $$check: no single verdict line (see $$run.log)" >> $$run.verdicts; \
    fi; \
  done; \
  cat $$run.verdicts; \
  if grep -q '^FAIL' $$run.verdicts; then status=1; fi; \
done; \
{ echo "$(1), functional mode: clock arrival at the register clock pins in ps from the clock's"; \
  echo "rising source edge, each pin midway between its early and late arrival"; echo; \
  for part in table macros; do \
    awk 'NR == 1 || FNR > 1' $$(for corner in $$corners; do echo $(CLOCK_OUT)/$(1)_$$corner.$$part; done) 2>/dev/null || true; echo; \
  done; \
  cat $$(for corner in $$corners; do echo $(CLOCK_OUT)/$(1)_$$corner.verdicts; done); } > $(CLOCK_OUT)/$(1)_clock.rpt;
endef

.PHONY: own-clock own-fault-clock

# Sessions run side by side on one thread each, four with the kit's two
# corners.
own-clock: FLOW_THREADS := 1
own-clock:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(foreach level,$(CLOCK_LEVELS),$(CLOCK_OUT)/$(level)_*)
	@corners=$$($(clock_corners)); \
	if [ -z "$$corners" ]; then echo "FAIL clock: no corners from flow/lib/kit.tcl"; exit 1; fi; \
	for corner in $$corners; do $(foreach level,$(CLOCK_LEVELS),$(call clock_session,$(level))) done; wait; \
	status=0; \
	$(foreach level,$(CLOCK_LEVELS),$(call clock_level,$(level))) \
	echo "own checks: clock reports in $(foreach level,$(CLOCK_LEVELS),$(CLOCK_OUT)/$(level)_clock.rpt)"; \
	exit $$status

# One slice flop whose clock pin is disconnected must fail the clock check at
# every corner, and missing parasitics must fail before any figure.
own-fault-clock:
	@mkdir -p $(CLOCK_FAULT)
	DB=$(CLOCK_DB_rop_slice) DAMAGED=$(CLOCK_FAULT)/damaged_slice.odb \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/faults/clock_damage.tcl > $(CLOCK_FAULT)/damage.log 2>&1
	! $(MAKE) --no-print-directory CLOCK_OUT=$(CLOCK_FAULT) CLOCK_LEVELS=rop_slice \
	  CLOCK_DB_rop_slice=$(CLOCK_FAULT)/damaged_slice.odb own-clock > $(CLOCK_FAULT)/clock.log 2>&1
	@pin=$$(sed -n 's/^clock_damage: \([^ ]*\) taken off .*/\1/p' $(CLOCK_FAULT)/damage.log); \
	if [ -z "$$pin" ]; then echo "own-fault-clock: no damaged pin in $(CLOCK_FAULT)/damage.log"; exit 1; fi; \
	for corner in $$($(clock_corners)); do \
	  grep -E "^FAIL rop_slice $$corner registers: 1 of [0-9]+ " $(CLOCK_FAULT)/clock.log | grep -qF "clock arrival, first $$pin;" || \
	    { echo "own-fault-clock: no failure of $$pin at $$corner in $(CLOCK_FAULT)/clock.log"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory CLOCK_OUT=$(CLOCK_FAULT)/missing CLOCK_LEVELS=rop_slice \
	  CLOCK_SPEF_rop_slice=$(CLOCK_FAULT)/missing.spef own-clock > $(CLOCK_FAULT)/missing.log 2>&1
	grep -q '^FAIL rop_slice slow inputs: missing $(CLOCK_FAULT)/missing.spef' $(CLOCK_FAULT)/missing.log
	@echo "own-fault-clock: the clock check failed on a slice flop without a clock and on missing parasitics as expected"
