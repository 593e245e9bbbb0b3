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
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/clock_damage.tcl > $(CLOCK_FAULT)/damage.log 2>&1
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

# Cells of the top by kind at every layout stage, and the hold delay cells by
# the class of path that they repair, with its fault run

CELL_KINDS_OUT    ?= $(OWN)/cell_kinds
CELL_KINDS_FAULT  ?= $(OWN_FAULT)/cell_kinds
CELL_KINDS_STAGES ?= 4_place 5_cts 6_route 7_eco 6_final
CELL_KINDS_DIR    ?= build/rop_cluster
CELL_KINDS_LATCH  := DLL*
CELL_KINDS_LEVEL  ?= rop_cluster

.PHONY: own-cell-kinds own-fault-cell-kinds

# One session a stage, one after another. A stage without exactly one PASS
# line fails, and the table joins the stages' counts by kind.
own-cell-kinds: FLOW_THREADS := 1
own-cell-kinds:
	@mkdir -p $(CELL_KINDS_OUT)
	@rm -f $(CELL_KINDS_OUT)/*.kinds $(CELL_KINDS_OUT)/*.log $(CELL_KINDS_OUT)/cell_kinds.rpt
	@status=0; \
	for stage in $(CELL_KINDS_STAGES); do \
	  db=$(or $(CELL_KINDS_DB),$(CELL_KINDS_DIR)/$$stage.odb); \
	  DB=$$db STAGE=$$stage OUT=$(CELL_KINDS_OUT)/$$stage LATCH='$(CELL_KINDS_LATCH)' SLICE=rop_slice LEVEL=$(CELL_KINDS_LEVEL) \
	    timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/cell_kinds.tcl > $(CELL_KINDS_OUT)/$$stage.log 2>&1 || true; \
	  line=$$(grep -E "^(PASS|FAIL) $(CELL_KINDS_LEVEL) $$stage cell kinds: " $(CELL_KINDS_OUT)/$$stage.log || true); \
	  if [ $$(printf '%s\n' "$$line" | grep -c .) -ne 1 ]; then \
	    line="FAIL $(CELL_KINDS_LEVEL) $$stage cell kinds: no single verdict line (see $(CELL_KINDS_OUT)/$$stage.log)"; \
	  fi; \
	  echo "$$line"; \
	  case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	files=""; for stage in $(CELL_KINDS_STAGES); do [ -f $(CELL_KINDS_OUT)/$$stage.kinds ] && files="$$files $(CELL_KINDS_OUT)/$$stage.kinds"; done; \
	if [ -n "$$files" ]; then \
	  awk -F'\t' 'FNR == 1 { stage++; split(FILENAME, part, "/"); head[stage] = part[length(part)]; sub(/\.kinds$$/, "", head[stage]) } \
	    { key = $$1 FS $$2; if (!(key in seen)) { seen[key] = 1; order[++rows] = key } count[key, stage] = $$3 } \
	    END { printf "%-8s %-34s", "", "$(CELL_KINDS_LEVEL) cells"; for (s = 1; s <= stage; s++) printf " %9s", head[s]; print ""; \
	      groups = split("kind apart hold scan master spare", group, " "); \
	      for (g = 1; g <= groups; g++) for (r = 1; r <= rows; r++) { split(order[r], part, FS); if (part[1] != group[g]) continue; \
	        printf "%-8s %-34s", part[1], part[2]; \
	        for (s = 1; s <= stage; s++) printf " %9s", ((order[r], s) in count ? count[order[r], s] : "-"); print "" } }' \
	    $$files > $(CELL_KINDS_OUT)/cell_kinds.rpt; \
	  cat $(CELL_KINDS_OUT)/cell_kinds.rpt; \
	fi; \
	echo "own checks: cell kinds in $(CELL_KINDS_OUT)/cell_kinds.rpt"; \
	exit $$status

# the same table for the slice
.PHONY: own-cell-kinds-slice
own-cell-kinds-slice:
	@$(MAKE) --no-print-directory own-cell-kinds CELL_KINDS_LEVEL=rop_slice CELL_KINDS_DIR=build/rop_slice \
	  CELL_KINDS_OUT=$(OWN)/cell_kinds_slice

# A repair buffer under a name that no step gives must fail as a cell of no
# kind, and a cut-off database as unreadable.
own-fault-cell-kinds:
	@mkdir -p $(CELL_KINDS_FAULT)
	DB=build/rop_cluster/6_final.odb DAMAGED=$(CELL_KINDS_FAULT)/damaged.odb \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/cell_kinds_damage.tcl > $(CELL_KINDS_FAULT)/damage.log 2>&1
	! $(MAKE) --no-print-directory CELL_KINDS_OUT=$(CELL_KINDS_FAULT)/renamed CELL_KINDS_STAGES=6_final \
	  CELL_KINDS_DB=$(CELL_KINDS_FAULT)/damaged.odb own-cell-kinds > $(CELL_KINDS_FAULT)/renamed.log 2>&1
	grep -q '^FAIL rop_cluster 6_final cell kinds: 1 cells of no kind, first spare_buffer_0 ' $(CELL_KINDS_FAULT)/renamed.log
	head -c 1000000 build/rop_cluster/6_final.odb > $(CELL_KINDS_FAULT)/cut.odb
	! $(MAKE) --no-print-directory CELL_KINDS_OUT=$(CELL_KINDS_FAULT)/cut CELL_KINDS_STAGES=6_final \
	  CELL_KINDS_DB=$(CELL_KINDS_FAULT)/cut.odb own-cell-kinds > $(CELL_KINDS_FAULT)/cut.log 2>&1
	grep -q '^FAIL rop_cluster 6_final cell kinds: ' $(CELL_KINDS_FAULT)/cut.log
	@echo "own-fault-cell-kinds: the cell-kind count failed on a cell of no kind and on a cut-off database as expected"
