# Chickweed-ROP: make targets by level and stage
#
#   make LEVEL=rop_slice place      one stage and all that it needs
#   make rop_slice-place            the same
#   make rop_slice                  every stage of the level
#
# A stage runs again when the content of one of its inputs changes: each stage
# depends on a file of checksums that is rewritten only when a sum differs.

LEVEL ?= rop_slice

-include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/own.mk
-include scripts/equiv.mk
-include scripts/flat.mk
-include scripts/clock.mk
-include scripts/net_lengths.mk
-include scripts/ports.mk
-include scripts/drc.mk
-include scripts/correlation.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export FLOW_HOME ?= /opt/orfs/flow

BUILD    := build/$(LEVEL)
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
VIEWS    := build/views
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL_FILELIST ?= rtl/$(LEVEL).f
SDC_FUNC     := constraints/$(LEVEL).func.sdc
SDC_SHIFT    := constraints/$(LEVEL).shift.sdc
SETUP        := flow/$(LEVEL)/setup.tcl
MACROS       := fakeram_256x64 fakeregfile_128x64
MACRO_VIEWS  := $(MACROS:%=$(VIEWS)/%.lib)

export LEVEL FLOW_THREADS RTL_FILELIST

.DEFAULT_GOAL := all
STAGES := synth floorplan pdn place cts route

.PHONY: all $(STAGES) eco final final-report gds abstract views-liberty handoff ir image image-routed views clean-level FORCE
all: route

# level-stage aliases: make rop_slice-place, rop_cluster-synth
# The source list follows the level named here, not the one of this call or
# of a make above it, which exports its own.
LEVEL_ENV = env -u RTL_FILELIST -u LEVEL
# Two rules, since one pattern rule with two targets would make one call
# stand for both levels when the stage is the same.
rop_slice-%:
	$(LEVEL_ENV) $(MAKE) LEVEL=rop_slice $*
rop_cluster-%:
	$(LEVEL_ENV) $(MAKE) LEVEL=rop_cluster $*
rop_slice rop_cluster:
	$(LEVEL_ENV) $(MAKE) LEVEL=$@ all

# checksums of a stage's inputs; the file changes only when they do
define checksum
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# memory views without power tables
views: $(MACRO_VIEWS)
$(VIEWS)/%.lib: $(PLATFORM)/lib/NLDM/%.lib flow/lib/strip_power.tcl
	tclsh flow/lib/strip_power.tcl $< $@

# synthesis
RTL_FILES = $(shell tclsh flow/lib/filelist.tcl $(RTL_FILELIST))

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.sum: $(RTL_FILELIST) $(MACRO_VIEWS) FORCE
	$(call checksum,$(RTL_FILELIST) $(RTL_FILES) $(SDC_FUNC) $(SETUP) tools/synth.tcl tools/tools.mk flow/lib/kit.tcl flow/lib/filelist.tcl $(MACRO_VIEWS) $(LEVEL_INPUTS),$(SYNTH))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@mkdir -p $(REPORTS) $(LOGS)
	SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(REPORTS) \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	mv $@.tmp $@

# layout stages: each reads the one before and saves a database and a DEF
# LEVEL_INPUTS: more inputs of every stage, from the level's rules.mk
PNR_COMMON = $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) tools/tools.mk $(MACRO_VIEWS) $(LEVEL_INPUTS) \
  $(addprefix flow/lib/,run.tcl kit.tcl flow.tcl scan.tcl scan_gates.tcl report.tcl)
block_file = flow/$(LEVEL)/$(if $(filter cts,$(1)),clock,$(1)).tcl
pnr_inputs = $(PNR_COMMON) flow/lib/stage_$(1).tcl $(wildcard $(block_file)) $(STAGE_INPUTS_$(1))

define stage
$(1): $(BUILD)/$(2).odb
$(BUILD)/$(2).sum: $(3) FORCE
	$$(call checksum,$(3) $$(call pnr_inputs,$(1)),$$(PNR) $$(FLOW_THREADS) $$(PNR_CTS_OPTIONS) $$(PNR_HOLD_OPTIONS))
$(BUILD)/$(2).odb: $(BUILD)/$(2).sum
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE=$(1) $$(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/$(2).log
endef

STAGE_INPUTS_place := flow/lib/spares.tcl

$(eval $(call stage,floorplan,2_floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage,pdn,3_pdn,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,place,4_place,$(BUILD)/3_pdn.odb))
$(eval $(call stage,cts,5_cts,$(BUILD)/4_place.odb))
$(eval $(call stage,route,6_route,$(BUILD)/5_cts.odb))

# Parasitics and constraints of a routed stage as sign-off's timer reads
# them: the stage's DEF extracted once, then each mode resolved at each
# corner on that extraction. The open tool that draws the pictures is that
# timer.
TIMER_RUN = $(VIEWER_RUN)
TIMING_RESOLVE = LEVEL=$(LEVEL) DEF=$(BUILD)/$(1).def SPEF=$(BUILD)/timing_$(1)/extracted.spef \
  MODE=$(2) CORNER=$(3) OUT=$(BUILD)/timing_$(1)/$(2)_$(3).sdc $(4) \
  $(TIMER_RUN) flow/lib/resolve.tcl > $(LOGS)/timing_$(1)_$(2)_$(3).log 2>&1 || \
  { tail -n 20 $(LOGS)/timing_$(1)_$(2)_$(3).log; exit 1; }
.PRECIOUS: $(BUILD)/timing_%.sum $(BUILD)/timing_%/done
$(BUILD)/timing_%.sum: $(BUILD)/%.odb FORCE
	$(call checksum,$(BUILD)/$*.def flow/lib/resolve.tcl $(PNR_COMMON),$(VIEWER))
$(BUILD)/timing_%/done: $(BUILD)/timing_%.sum
	rm -rf $(dir $@)
	@mkdir -p $(dir $@) $(LOGS)
	$(call TIMING_RESOLVE,$*,func,fast,EXTRACT=1)
	pids=""; for scene in func:slow shift:fast shift:slow; do \
	  ( $(call TIMING_RESOLVE,$*,$${scene%:*},$${scene#*:}) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done
	touch $@

STAGE_INPUTS_eco          += flow/lib/timing.tcl
STAGE_INPUTS_final_report += flow/lib/timing.tcl

# ECO rounds on the routed database, one session a round, each timed on the
# wires of the round before it; the level's setup names how many
ECO_ROUNDS := $(or $(shell sed -n 's/^set block_eco_rounds[[:space:]]*\([0-9]*\).*/\1/p' $(SETUP)),1)
eco_from = $(if $(filter 1,$(1)),6_route,7_eco_$(shell expr $(1) - 1))
define eco_round
$(BUILD)/7_eco_$(1).sum: $(BUILD)/$(call eco_from,$(1)).odb $(BUILD)/timing_$(call eco_from,$(1))/done FORCE
	$$(call checksum,$(BUILD)/$(call eco_from,$(1)).odb $(BUILD)/timing_$(call eco_from,$(1))/*.s* \
	  $$(call pnr_inputs,eco),$$(PNR) $$(FLOW_THREADS) $$(PNR_HOLD_OPTIONS))
$(BUILD)/7_eco_$(1).odb: $(BUILD)/7_eco_$(1).sum
	@mkdir -p $(REPORTS) $(LOGS)
	ECO_FROM=$(call eco_from,$(1)) ECO_TO=7_eco_$(1) ECO_TIMING=$(BUILD)/timing_$(call eco_from,$(1)) \
	  STAGE=eco $$(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/7_eco_$(1).log
endef
$(foreach round,$(shell seq $(ECO_ROUNDS)),$(eval $(call eco_round,$(round))))
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.odb: $(BUILD)/7_eco_$(ECO_ROUNDS).odb
	cp $(BUILD)/7_eco_$(ECO_ROUNDS).def $(BUILD)/7_eco.def
	cp $< $@

# final database: fill on the level's last ECO round if it has one, else on
# the routed database; also the netlist and the stream's file list
export FINAL_FROM := $(if $(wildcard flow/$(LEVEL)/eco.tcl),7_eco,6_route)
$(eval $(call stage,final,6_final,$(BUILD)/$(FINAL_FROM).odb))

# The final parasitics are sign-off's extraction. The kit has one set of
# extraction rules, so every corner reads the same file under its own name
# for the level above.
$(BUILD)/6_final.spef: $(BUILD)/timing_6_final/done
	cp $(BUILD)/timing_6_final/extracted.spef $@.tmp
	mv $@.tmp $@
	for corner in slow fast typical; do ln -f $@ $(BUILD)/6_final_$$corner.spef; done

# the final database timed as sign-off times it
final-report: $(REPORTS)/6_final_hold_ends.rpt
$(BUILD)/final_report.sum: $(BUILD)/6_final.spef FORCE
	$(call checksum,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/timing_6_final/*.sdc \
	  $(call pnr_inputs,final_report),$(PNR) $(FLOW_THREADS))
$(REPORTS)/6_final_hold_ends.rpt: $(BUILD)/final_report.sum
	STAGE=final_report $(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/final_report.log

# GDS streamed from the final DEF with the kit's cell layouts
STREAM_INPUTS = $$(awk '$$1 == "layers" || $$1 == "lef" || $$1 == "gds" { print $$2 }' $(BUILD)/6_final.stream)
gds: $(BUILD)/6_final.gds
$(BUILD)/gds.sum: $(BUILD)/6_final.odb FORCE
	$(call checksum,$(BUILD)/6_final.def $(BUILD)/6_final.stream flow/lib/stream_gds.py $(STREAM_INPUTS),$(STREAM))
$(BUILD)/6_final.gds: $(BUILD)/gds.sum
	$(STREAM_RUN) -rd def=$(BUILD)/6_final.def -rd files=$(BUILD)/6_final.stream -rd out=$@ \
	  -r flow/lib/stream_gds.py 2>&1 | tee $(LOGS)/gds.log

# hand-off views for the level above: abstract and one timing view a corner
VIEW_CORNERS := slow typical fast
abstract: $(BUILD)/$(LEVEL).lef
$(BUILD)/abstract.sum: $(BUILD)/6_final.odb FORCE
	$(call checksum,$(BUILD)/6_final.odb $(call pnr_inputs,abstract),$(PNR))
$(BUILD)/$(LEVEL).lef: $(BUILD)/abstract.sum
	STAGE=abstract $(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/abstract.log

views-liberty: $(VIEW_CORNERS:%=$(BUILD)/$(LEVEL)_%.lib)
.PRECIOUS: $(BUILD)/liberty_%.sum
$(BUILD)/liberty_%.sum: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	$(call checksum,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(call pnr_inputs,liberty),$(PNR) $*)
$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/liberty_%.sum
	STAGE=liberty CORNER=$* $(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/liberty_$*.log

# A level's views for the level above and its hand-off folder; with no level
# named, make handoff builds both levels.
ifneq ($(origin LEVEL),file)
handoff: gds abstract views-liberty final-report handoff-folder
endif
-include scripts/handoff.mk

# every level from its sources to GDS, sign-off and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# static IR drop on the block with its clock tree, at the workload's power in
# the run record
ir: $(REPORTS)/ir.rpt
$(BUILD)/ir.sum: $(BUILD)/5_cts.odb FORCE
	$(call checksum,$(BUILD)/5_cts.odb runs/signoff.csv signoff/$(LEVEL).limits.toml $(call pnr_inputs,ir),$(PNR))
$(REPORTS)/ir.rpt: $(BUILD)/ir.sum
	STAGE=ir $(PNR_RUN) flow/lib/run.tcl 2>&1 | tee $(LOGS)/ir.log

# picture of the placed layout
image: doc/images/$(LEVEL)_placed.png
$(BUILD)/image.sum: $(BUILD)/4_place.odb FORCE
	$(call checksum,$(BUILD)/4_place.def flow/lib/image.tcl flow/lib/kit.tcl $(SETUP),$(VIEWER))
doc/images/$(LEVEL)_placed.png: $(BUILD)/image.sum
	$(VIEWER_RUN) flow/lib/image.tcl 2>&1 | tee $(LOGS)/image.log

# picture of the final layout
image-routed: doc/images/$(LEVEL)_routed.png
$(BUILD)/image_routed.sum: $(BUILD)/6_final.odb FORCE
	$(call checksum,$(BUILD)/6_final.def flow/lib/image.tcl flow/lib/kit.tcl $(SETUP),$(VIEWER))
doc/images/$(LEVEL)_routed.png: $(BUILD)/image_routed.sum
	IMAGE_STAGE=6_final $(VIEWER_RUN) flow/lib/image.tcl 2>&1 | tee $(LOGS)/image_routed.log

# rules of the level's own
-include flow/$(LEVEL)/rules.mk

clean-level:
	rm -rf $(BUILD)

FORCE:
