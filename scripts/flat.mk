# Flat timing of the top over every slice copy's own routed netlist and
# parasitics, and its fault run

FLAT                  ?= $(OWN)/flat
FLAT_MODES            := func shift
FLAT_CORNERS          := $(shell echo 'source flow/lib/kit.tcl; puts $$kit_corners' | FLOW_HOME=$(FLOW_HOME) tclsh 2>/dev/null)
FLAT_SLICES            = $(addprefix u_slice,$(OWN_SLICES))
FLAT_TOP_NETLIST      ?= build/rop_cluster/6_final.v
FLAT_TOP_SPEF         ?= build/rop_cluster/6_final.spef
FLAT_SLICE_NETLIST    ?= build/rop_slice/6_final.v
FLAT_HANDOFF          ?= build/handoff/rop_cluster
FLAT_PORT_UNANNOTATED := 4
FLAT_GAP_LIMIT        := 5
FLAT_SESSIONS         ?= 4

# Parasitics of slice copy $(1) at corner $(2). FLAT_SPEF_<copy> gives a copy
# its own file, with % for the corner.
flat_spef = $(subst %,$(2),$(or $(FLAT_SPEF_$(1)),build/rop_slice/6_final_%.spef))
# The top's hand-off constraints of mode $(1) at corner $(2), whose reference
# registers the port paths count from.
flat_handoff_sdc = $(FLAT_HANDOFF)/rop_cluster.$(1).$(2).sdc
FLAT_HANDOFF_SDCS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_handoff_sdc,$(mode),$(corner))))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_HANDOFF_SDCS) \
  $(foreach mode,$(FLAT_MODES),constraints/rop_cluster.$(mode).sdc) \
  $(sort $(foreach slice,$(FLAT_SLICES),$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(slice),$(corner)))))

# One session for each mode and corner, so that every figure rests on one
# corner's libraries and parasitics and one mode's constraints, with none of
# the scenes that several corners in one session would need. At most
# FLAT_SESSIONS run at once. Mode $(1), corner $(2).
define flat_session
( MODE=$(1) CORNER=$(2) SDC=constraints/rop_cluster.$(1).sdc HANDOFF_SDC=$(call flat_handoff_sdc,$(1),$(2)) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  SLICE_SPEFS="$(foreach slice,$(FLAT_SLICES),$(slice) $(call flat_spef,$(slice),$(2)))" \
  PORT_UNANNOTATED=$(FLAT_PORT_UNANNOTATED) GAP_LIMIT=$(FLAT_GAP_LIMIT) OUT=$(FLAT)/$(1)_$(2) \
  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 && \
  echo 0 > $(FLAT)/$(1)_$(2).status || echo $$? > $(FLAT)/$(1)_$(2).status ) & \
running=$$((running + 1)); \
if [ $$running -ge $(FLAT_SESSIONS) ]; then wait -n || true; running=$$((running - 1)); fi;
endef

.PHONY: own-flat-timing own-fault-flat-timing

# Sessions run side by side on one thread each.
own-flat-timing: FLOW_THREADS := 1
own-flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.log $(FLAT)/*.status $(FLAT)/*.rpt $(FLAT)/*.worst $(FLAT)/*.sdc $(FLAT)/verdicts.txt
	@if [ -z "$(FLAT_CORNERS)" ]; then echo "FAIL flat timing: no corners from flow/lib/kit.tcl"; exit 1; fi
	@missing=""; \
	for file in $(FLAT_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL flat timing: missing input$$missing"; exit 1; fi
	@stale=""; \
	[ $(FLAT_TOP_SPEF) -ot $(FLAT_TOP_NETLIST) ] && stale="$$stale $(FLAT_TOP_SPEF)"; \
	for file in $(sort $(foreach slice,$(FLAT_SLICES),$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(slice),$(corner))))); do \
	  [ $$file -ot $(FLAT_SLICE_NETLIST) ] && stale="$$stale $$file"; \
	done; \
	for file in $(FLAT_HANDOFF_SDCS); do [ $$file -ot $(FLAT_TOP_NETLIST) ] && stale="$$stale $$file"; done; \
	if [ -n "$$stale" ]; then echo "FAIL flat timing: parasitics or hand-off constraints older than their netlist:$$stale"; exit 1; fi
	@echo "own checks: flat timing of $(FLAT_TOP_NETLIST) over $(FLAT_SLICE_NETLIST), $(FLAT_MODES) at $(FLAT_CORNERS)" \
	  | tee $(FLAT)/verdicts.txt
	@running=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) wait
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$(FLAT)/$${mode}_$$corner; \
	  code=$$(cat $$run.status 2>/dev/null || echo none); \
	  case $$code in \
	    0) ended="" ;; \
	    124) ended="the session timed out after $(OWN_TIMEOUT) s" ;; \
	    *) ended="the session ended with $$code: $$(grep -E '^Error|ERROR' $$run.log | tail -n 1 || true)" ;; \
	  esac; \
	  for item in parasitics constraints setup hold port_setup port_hold level_gap; do \
	    check=$${item//_/ }; \
	    line=$$(grep -E "^(PASS|FAIL) $$mode $$corner $$check: " $$run.log || true); \
	    if [ -n "$$ended" ] || [ $$(printf '%s\n' "$$line" | grep -c .) -ne 1 ]; then \
	      line="FAIL $$mode $$corner $$check: no result, $${ended:-no single verdict line} (see $$run.log)"; \
	    fi; \
	    echo "$$line" | tee -a $(FLAT)/verdicts.txt; \
	    case "$$line" in FAIL*) status=1 ;; esac; \
	  done; \
	  grep -hE "^$$mode $$corner ([a-z]* inside the slices|port [a-z]* by class|reference of)" $$run.log >> $(FLAT)/verdicts.txt || true; \
	done; done; \
	cat $(FLAT)/verdicts.txt $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).worst)) \
	  > $(FLAT)/flat_timing.rpt 2>/dev/null || true; \
	grep -hE "inside the slices|reference of" $(FLAT)/verdicts.txt || true; \
	echo "own checks: flat timing report in $(FLAT)/flat_timing.rpt"; \
	exit $$status

# One slice copy with ten times the resistance and capacitance must fail
# setup and hold inside that copy and the gap between the levels' register
# arrivals, and another whose parasitics file holds one net only must fail
# the annotation. Functional hand-off constraints whose core clock reference
# is the test clock mux at the root, about 320 ps ahead of the port
# registers at SS, must fail the port paths while the paths between
# registers still pass. A missing top netlist must fail before any
# session.
FLAT_FAULT        = $(OWN_FAULT)/flat
FLAT_FAULT_DAMAGE = u_slice4
FLAT_FAULT_OPEN   = u_slice1

own-fault-flat-timing:
	@mkdir -p $(FLAT_FAULT)/handoff
	@for corner in $(FLAT_CORNERS); do \
	  sed -f tests/cases/faults/flat_damage.sed build/rop_slice/6_final_$$corner.spef > $(FLAT_FAULT)/damaged_$$corner.spef; \
	  if cmp -s build/rop_slice/6_final_$$corner.spef $(FLAT_FAULT)/damaged_$$corner.spef; then \
	    echo "own-fault-flat-timing: the damage changed nothing at $$corner"; exit 1; \
	  fi; \
	  awk '/^\*D_NET/ && ++count > 1 { exit } { print }' build/rop_slice/6_final_$$corner.spef > $(FLAT_FAULT)/open_$$corner.spef; \
	  sed -f tests/cases/faults/flat_reference_damage.sed $(call flat_handoff_sdc,func,$$corner) \
	    > $(FLAT_FAULT)/handoff/rop_cluster.func.$$corner.sdc; \
	  if cmp -s $(call flat_handoff_sdc,func,$$corner) $(FLAT_FAULT)/handoff/rop_cluster.func.$$corner.sdc; then \
	    echo "own-fault-flat-timing: the reference damage changed nothing at $$corner"; exit 1; \
	  fi; \
	done
	! $(MAKE) --no-print-directory FLAT=$(FLAT_FAULT) FLAT_SPEF_$(FLAT_FAULT_DAMAGE)=$(FLAT_FAULT)/damaged_%.spef \
	  FLAT_SPEF_$(FLAT_FAULT_OPEN)=$(FLAT_FAULT)/open_%.spef own-flat-timing > $(OWN_FAULT)/flat.log 2>&1
	grep -q '^FAIL func slow parasitics: [1-9][0-9]* drivers without parasitics.*first $(FLAT_FAULT_OPEN)/' $(OWN_FAULT)/flat.log
	grep -q '^FAIL func slow setup: .* $(FLAT_FAULT_DAMAGE)/' $(OWN_FAULT)/flat.log
	grep -q '^FAIL func slow hold: .* $(FLAT_FAULT_DAMAGE)/' $(OWN_FAULT)/flat.log
	grep -q '^FAIL func slow level gap: ' $(OWN_FAULT)/flat.log
	grep -q '^FAIL func fast level gap: ' $(OWN_FAULT)/flat.log
	! $(MAKE) --no-print-directory FLAT=$(FLAT_FAULT)/reference FLAT_HANDOFF=$(FLAT_FAULT)/handoff FLAT_MODES=func \
	  own-flat-timing > $(OWN_FAULT)/flat_reference.log 2>&1
	grep -q '^PASS func slow setup: ' $(OWN_FAULT)/flat_reference.log
	grep -qE '^FAIL func slow port (setup|hold): ' $(OWN_FAULT)/flat_reference.log
	grep -qE '^FAIL func fast port (setup|hold): ' $(OWN_FAULT)/flat_reference.log
	grep -q '^func slow reference of clk: u_clocks.u_test_mux.u_mux/Y' $(OWN_FAULT)/flat_reference.log
	! $(MAKE) --no-print-directory FLAT=$(FLAT_FAULT)/missing FLAT_TOP_NETLIST=$(FLAT_FAULT)/missing.v \
	  own-flat-timing > $(OWN_FAULT)/flat_missing.log 2>&1
	grep -q '^FAIL flat timing: missing input $(FLAT_FAULT)/missing.v' $(OWN_FAULT)/flat_missing.log
	@echo "own-fault-flat-timing: the flat timing check failed on damaged slice parasitics, on a wrong port reference and on a missing netlist as expected"
