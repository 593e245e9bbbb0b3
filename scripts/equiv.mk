# Equivalence of each level's last layout netlist with its RTL

ifndef equiv_run
include tools/equiv.mk
endif

# level facts: clocks, inputs held in the functional mode, scan outputs that
# the RTL ties to 0, and cells that pass one input in that mode
rop_slice_EQUIV_CLOCKS       := clk
rop_slice_EQUIV_HELD         := scan_en=0
rop_slice_EQUIV_SCAN_OUTPUTS := scan_out
rop_slice_EQUIV_FOLDS        :=

# The test clock mux is folded to its clk input in both designs, since the
# proof can't carry test_mode = 0 through a clock path into the clock gates
# behind it.
rop_cluster_EQUIV_CLOCKS       := clk scan_clk
rop_cluster_EQUIV_HELD         := scan_en=0 test_mode=0
rop_cluster_EQUIV_SCAN_OUTPUTS := scan_out slice_scan_out
rop_cluster_EQUIV_FOLDS        := u_clocks.u_test_mux.u_mux:A1
EQUIV_FOLD_BUFFER              := BUFx2_ASAP7_75t_R:A:Y

EQUIV_ROOT   = $(eval EQUIV_ROOT := $(shell readlink -f build)/equiv)$(EQUIV_ROOT)
EQUIV_DIR    = $(EQUIV_ROOT)/$(LEVEL)
# the newest of these databases: a final one left by an earlier run is older
# than the routed one that CI has just made
EQUIV_STAGES := 6_final 6_route 4_place
EQUIV_FOUND   = $(wildcard $(EQUIV_STAGES:%=$(BUILD)/%.odb))
EQUIV_DB      = $(if $(EQUIV_FOUND),$(firstword $(shell ls -t $(EQUIV_FOUND))))
EQUIV_LEVEL_FACT = $(shell echo 'source $(SETUP); if {[info exists $(1)]} { puts [set $(1)] }' | tclsh)
EQUIV_BOXES  = $(call EQUIV_LEVEL_FACT,block_macros)
EQUIV_LOCKUP = $(call EQUIV_LEVEL_FACT,block_lockup_latch)

# slow-corner cells and the memories' views; a partition of the project stays
# a box with its ports alone
EQUIV_LIBRARIES = $(shell echo 'source flow/lib/kit.tcl; puts [kit_cell_libs slow]' | tclsh) \
  $(foreach lib,$(wildcard $(MACROS:%=$(VIEWS)/%.lib)),$(shell readlink -f $(lib)))

EQUIV_FOLD    = python3 scripts/equiv_prepare.py \
  $(if $($(LEVEL)_EQUIV_FOLDS),$(addprefix --fold ,$($(LEVEL)_EQUIV_FOLDS)) --buffer $(EQUIV_FOLD_BUFFER))
EQUIV_PREPARE = $(EQUIV_FOLD) $(addprefix --drop-output ,$($(LEVEL)_EQUIV_SCAN_OUTPUTS))

.PHONY: equiv equiv-inputs equiv-slice equiv-cluster equiv-fault equiv-fault-scan

equiv-slice equiv-cluster: equiv-%:
	$(LEVEL_ENV) $(MAKE) --no-print-directory LEVEL=rop_$* equiv

# inputs of both steps in $(EQUIV_DIR)/in: reference, synthesized and layout netlists
equiv-inputs: $(MACRO_VIEWS)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	@db="$(EQUIV_DB)"; \
	if [ -z "$$db" ]; then echo "equiv $(LEVEL): no database of $(EQUIV_STAGES) in $(BUILD)"; exit 1; fi; \
	if [ ! -f $(BUILD)/1_synth.v ]; then echo "equiv $(LEVEL): no $(BUILD)/1_synth.v"; exit 1; fi; \
	echo "equiv $(LEVEL): layout netlist of $$db"; \
	echo "$$db" > $(EQUIV_DIR)/database.txt; \
	DB=$$db NETLIST=$(EQUIV_DIR)/layout.v CHECK_NETLIST=$(EQUIV_DIR)/layout_bridged.v LOCKUP_CELL="$(EQUIV_LOCKUP)" \
	  $(PNR_RUN) scripts/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep '^equiv_netlist' $(EQUIV_DIR)/netlist.log
	@$(EQUIV_PREPARE) $(EQUIV_DIR)/layout_bridged.v $(EQUIV_DIR)/in/layout.v
	@$(EQUIV_PREPARE) $(BUILD)/1_synth.v $(EQUIV_DIR)/in/synth.v
	@$(call equiv_reference,$(LEVEL),$(EQUIV_DIR)/in/reference_raw.v,$(EQUIV_LIBRARIES),$(EQUIV_BOXES),$($(LEVEL)_EQUIV_SCAN_OUTPUTS),$(addprefix $(CURDIR)/,$(RTL_FILES))) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	@$(EQUIV_FOLD) $(EQUIV_DIR)/in/reference_raw.v $(EQUIV_DIR)/in/reference.v
	@mv $(EQUIV_DIR)/in/reference_raw.v.boxes $(EQUIV_DIR)/in/boxes.v
	@rm $(EQUIV_DIR)/in/reference_raw.v
	@$(call equiv_job,$(EQUIV_DIR)/rtl_synth.yaml,rtl,$(LEVEL),in/reference.v,in/synth.v,in/boxes.v,$(EQUIV_LIBRARIES),$($(LEVEL)_EQUIV_CLOCKS),$($(LEVEL)_EQUIV_HELD))
	@$(call equiv_job,$(EQUIV_DIR)/synth_layout.yaml,netlist,$(LEVEL),in/synth.v,in/layout.v,in/boxes.v,$(EQUIV_LIBRARIES),$($(LEVEL)_EQUIV_CLOCKS),$($(LEVEL)_EQUIV_HELD))

# The RTL is proved against 1_synth.v, and 1_synth.v against the layout
# netlist. A direct proof of the RTL against the layout netlist ended without
# an answer at both levels, while each step takes under a minute. A level
# passes only when both steps prove equivalence.
equiv: equiv-inputs
	@start=$$(date +%s); failed=0; \
	$(call equiv_run,$(EQUIV_DIR),rtl_synth.yaml) || failed=1; \
	$(call equiv_run,$(EQUIV_DIR),synth_layout.yaml) || failed=1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	echo "equiv $(LEVEL): $$verdict, $$(cat $(EQUIV_DIR)/database.txt) against $(RTL_FILELIST), $$seconds s" | tee $(EQUIV_DIR)/result.txt; \
	[ $$failed -eq 0 ]

# The slice's layout netlist with one gate's function changed must fail the
# second step with a difference (exit 1); a proof, no answer or a refused
# input fails this target.
EQUIV_FAULT_DIR = $(EQUIV_ROOT)/rop_slice_fault

equiv-fault:
	$(LEVEL_ENV) $(MAKE) --no-print-directory LEVEL=rop_slice equiv-inputs
	@rm -rf $(EQUIV_FAULT_DIR)
	@mkdir -p $(EQUIV_FAULT_DIR)/in
	@cp $(EQUIV_ROOT)/rop_slice/in/synth.v $(EQUIV_ROOT)/rop_slice/in/boxes.v $(EQUIV_FAULT_DIR)/in/
	@cp $(EQUIV_ROOT)/rop_slice/synth_layout.yaml $(EQUIV_FAULT_DIR)/
	python3 tests/cases/faults/equiv_gate_swap.py $(EQUIV_ROOT)/rop_slice/in/layout.v $(EQUIV_FAULT_DIR)/in/layout.v
	@if $(call equiv_run,$(EQUIV_FAULT_DIR),synth_layout.yaml); then status=0; else status=$$?; fi; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-fault: the damaged netlist failed with a difference, as it must"; \
	else \
	  echo "equiv-fault: FAIL, exit $$status on the damaged netlist, where a difference (exit 1) was due"; exit 1; \
	fi

# The second step leaves the slice's scan_in free, and the top's multicycle on
# the scan hops into the slices rests on that. A layout netlist in which
# scan_in[0] also reaches the data input of its chain's first flop must fail
# it with a difference (exit 1).
EQUIV_SCAN_FAULT_DIR = $(EQUIV_ROOT)/rop_slice_scan_fault

equiv-fault-scan:
	$(LEVEL_ENV) $(MAKE) --no-print-directory LEVEL=rop_slice equiv-inputs
	@rm -rf $(EQUIV_SCAN_FAULT_DIR)
	@mkdir -p $(EQUIV_SCAN_FAULT_DIR)/in
	@cp $(EQUIV_ROOT)/rop_slice/in/synth.v $(EQUIV_ROOT)/rop_slice/in/boxes.v $(EQUIV_SCAN_FAULT_DIR)/in/
	@cp $(EQUIV_ROOT)/rop_slice/synth_layout.yaml $(EQUIV_SCAN_FAULT_DIR)/
	@if [ "$(strip $(rop_slice_EQUIV_HELD))" != scan_en=0 ]; then \
	  echo "equiv-fault-scan: FAIL, the slice's step holds $(rop_slice_EQUIV_HELD), not scan_en alone"; exit 1; fi
	python3 tests/cases/faults/equiv_scan_feed.py $(EQUIV_ROOT)/rop_slice/in/layout.v $(EQUIV_SCAN_FAULT_DIR)/in/layout.v 0
	@if $(call equiv_run,$(EQUIV_SCAN_FAULT_DIR),synth_layout.yaml); then status=0; else status=$$?; fi; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-fault-scan: the netlist whose scan input feeds a flop failed with a difference, as it must"; \
	else \
	  echo "equiv-fault-scan: FAIL, exit $$status on the damaged netlist, where a difference (exit 1) was due"; exit 1; \
	fi
