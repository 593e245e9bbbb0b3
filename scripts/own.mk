# Own checks of the targets that sign-off does not measure, and their fault runs

OWN           ?= build/own
OWN_TIMEOUT   := 1200
OWN_SLICES    := 0 1 2 3 4 5
CELL_MODELS   := $(OWN)/models/asap7_cells.v
MEMORY_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

# a level's latest layout database, and its latest routed one
own_latest = $(firstword $(wildcard $(addprefix build/$(1)/,6_final.odb 7_eco.odb 6_route.odb 5_cts.odb 4_place.odb)))
own_routed = $(firstword $(wildcard $(addprefix build/$(1)/,6_final.odb 7_eco.odb 6_route.odb)))
OWN_DB_rop_slice   ?= $(call own_latest,rop_slice)
OWN_DB_rop_cluster ?= $(call own_latest,rop_cluster)

# The netlist runs need the simulator's call for a netlist bench and its
# random start of registers, and the power runs the layout tool's options
# for reading a dump of nets, all from tools/.
own_need_sim = @$(if $(and $(SIM_NETLIST),$(SIM_RANDOM_START)),true,echo "own checks: SIM_NETLIST and SIM_RANDOM_START are not defined in tools/" >&2; false)
own_need_vcd = @$(if $(and $(PNR_VCD_NETS),$(PNR_VCD_BEGIN),$(PNR_VCD_END)),true,echo "own checks: PNR_VCD_NETS, PNR_VCD_BEGIN and PNR_VCD_END are not defined in tools/" >&2; false)

.PHONY: own-checks own-scan own-scan-slice own-scan-cluster own-cells own-power own-ir own-faults \
        own-fault-scan own-fault-cells own-fault-power own-fault-ir

own-checks:
	@failed=""; \
	for check in own-scan-slice own-scan-cluster own-cells own-power own-power-runs own-ir own-ports; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# kit cell models in every flavor, a run-time copy
$(CELL_MODELS): scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $@

# Netlist, chain table and parasitics of a level, from a copy of its latest
# database, so that the checks see one layout while the flow goes on. The
# flow's files are only read: no rule here names them as a prerequisite,
# which would have make rebuild them. The flow's record of the chains is
# copied with the database; one written after it belongs to a newer run.
# Level $(1), more environment $(2), and a file $(3) that calls for a new
# copy when it is newer.
define own_netlist
	@mkdir -p $(OWN)/$(1)
	@source="$(OWN_DB_$(1))"; \
	if [ -z "$$source" ] || [ ! -f "$$source" ]; then echo "own checks: no layout database of $(1)"; exit 1; fi; \
	if [ -f $@ ] && [ "$$(cat $(OWN)/$(1)/layout.source 2>/dev/null)" = "$$source" ] && \
	   [ ! "$$source" -nt $(OWN)/$(1)/layout.odb ] && [ ! scripts/level_netlist.tcl -nt $@ ] && \
	   [ -z "$(3)" -o ! "$(3)" -nt $@ ]; then exit 0; fi; \
	echo "own checks: $(1) from $$source"; \
	cp "$$source" $(OWN)/$(1)/layout.odb; \
	echo "$$source" > $(OWN)/$(1)/layout.source; \
	record=build/$(1)/reports/scan_chains.txt; \
	rm -f $(OWN)/$(1)/scan_chains.txt $(OWN)/$(1)/scan_chains.newer; \
	if [ -f $$record ]; then \
	  cp $$record $(OWN)/$(1)/scan_chains.txt; \
	  if [ $$record -nt "$$source" ]; then echo "$$record" > $(OWN)/$(1)/scan_chains.newer; fi; \
	fi; \
	LEVEL=$(1) DB=$(OWN)/$(1)/layout.odb OUT=$(OWN)/$(1) $(2) \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/level_netlist.tcl > $(OWN)/$(1)/netlist.log 2>&1 || \
	  { tail -n 20 $(OWN)/$(1)/netlist.log; echo "own checks: netlist of $(1) failed"; exit 1; }; \
	grep '^level_netlist' $(OWN)/$(1)/netlist.log
endef

$(OWN)/rop_slice/chains.txt: FORCE
	$(call own_netlist,rop_slice,,)

$(OWN)/rop_cluster/chains.txt: $(OWN)/rop_slice/chains.txt FORCE
	$(call own_netlist,rop_cluster,SLICE_CHAINS=$(OWN)/rop_slice/chains.txt,$(OWN)/rop_slice/chains.txt)

# Scan shift: a pattern through every chain of a level in shift mode, judged
# against the chains traced in the same netlist and the flow's record, with
# every sequential cell and scan enable of the netlist and every report line
# of the run. Level $(1), bench $(2), netlists $(3), chain ends by port $(4).
OWN_SIM_MESSAGES := tools/sim_messages.tcl

define own_scan
	$(own_need_sim)
	@mkdir -p $(OWN)/$(1)/scan
	@longest=$$(awk '$$1 == "chain" && $$6 > longest { longest = $$6 } END { print longest + 0 }' $(OWN)/$(1)/chains.txt); \
	if timeout $(OWN_TIMEOUT) $(call SIM_NETLIST,$(2),$(OWN)/$(1)/scan) $(CELL_MODELS) $(MEMORY_MODELS) $(3) \
	     tb/rop_scan_pkg.sv tb/$(2).sv +max_length=$$longest +seed=$(SEED) > $(OWN)/$(1)/scan/shift.log 2>&1; \
	then status=0; else status=$$?; fi; \
	LEVEL=$(1) CHAINS=$(OWN)/$(1)/chains.txt LOG=$(OWN)/$(1)/scan/shift.log SIM_STATUS=$$status SIM_MESSAGES=$(OWN_SIM_MESSAGES) \
	  EXPECT="$(4)" RECORD=$(OWN)/$(1)/scan_chains.txt RECORD_NEWER=$$(cat $(OWN)/$(1)/scan_chains.newer 2>/dev/null) \
	  tclsh scripts/check_scan.tcl | tee $(OWN)/$(1)/scan/check.log
endef

own-scan: own-scan-slice own-scan-cluster

own-scan-slice: $(OWN)/rop_slice/chains.txt $(CELL_MODELS)
	$(call own_scan,rop_slice,rop_scan_slice_tb,$(OWN)/rop_slice/rop_slice.v,scan_out 16)

own-scan-cluster: $(OWN)/rop_cluster/chains.txt $(CELL_MODELS)
	$(call own_scan,rop_cluster,rop_scan_cluster_tb,$(OWN)/rop_slice/rop_slice.v $(OWN)/rop_cluster/rop_cluster.v,scan_out 8 slice_scan_out 16)

# SLVT share of the routed level and utilization at the floorplan; the
# specification's 63% is the slice's, and the top's is reported only
OWN_SLVT_MAX       := 28
OWN_UTIL_TOLERANCE := 1.5
OWN_START_UTIL_rop_slice   := 63
OWN_START_UTIL_rop_cluster :=
OWN_START_DB_rop_slice   ?= build/rop_slice/2_floorplan.odb
OWN_START_DB_rop_cluster ?= build/rop_cluster/2_floorplan.odb
OWN_END_DB_rop_slice     ?= $(call own_routed,rop_slice)
OWN_END_DB_rop_cluster   ?= $(call own_routed,rop_cluster)

own-census-%:
	@mkdir -p $(OWN)/$*
	@rm -f $(OWN)/$*/census.txt
	@for stage in start end; do \
	  if [ "$$stage" = start ]; then db="$(OWN_START_DB_$*)"; else db="$(OWN_END_DB_$*)"; fi; \
	  if [ -z "$$db" ] || [ ! -f "$$db" ]; then echo "own checks: no $$stage database of $*"; continue; fi; \
	  DB=$$db STAGE=$$stage OUT=$(OWN)/$*/census.txt timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/cell_census.tcl \
	    > $(OWN)/$*/census_$$stage.log 2>&1 || tail -n 5 $(OWN)/$*/census_$$stage.log; \
	done

own-cells: own-census-rop_slice own-census-rop_cluster
	@status=0; \
	LEVEL=rop_slice CENSUS=$(OWN)/rop_slice/census.txt SLVT_MAX=$(OWN_SLVT_MAX) \
	  START_UTIL=$(OWN_START_UTIL_rop_slice) UTIL_TOLERANCE=$(OWN_UTIL_TOLERANCE) \
	  tclsh scripts/check_cells.tcl || status=1; \
	LEVEL=rop_cluster CENSUS=$(OWN)/rop_cluster/census.txt SLVT_MAX=$(OWN_SLVT_MAX) \
	  START_UTIL=$(OWN_START_UTIL_rop_cluster) UTIL_TOLERANCE=$(OWN_UTIL_TOLERANCE) \
	  SLICE_CENSUS=$(OWN)/rop_slice/census.txt SLICE_COUNT=$(words $(OWN_SLICES)) \
	  tclsh scripts/check_cells.tcl || status=1; \
	exit $$status

# Idle power. The cluster bench runs on the top's netlist with the slices' own
# netlists under it, dumping the nets of every level; each level's database
# then gives power at the typical corner with its parasitics.
OWN_POWER           ?= $(OWN)/power
OWN_IDLE_LIMIT      := 15
OWN_MIN_ANNOTATED   := 95
POWER_CORNERS       := typical slow
POWER_SLICE_NETLIST ?= $(OWN)/rop_slice/rop_slice.v
POWER_TOP_NETLIST   ?= $(OWN)/rop_cluster/rop_cluster.v
POWER_SCOPE         := rop_power_cluster_tb/bench/dut
POWER_SLICE_SCOPES   = $(foreach k,$(OWN_SLICES),$(POWER_SCOPE)/u_slice$(k))
BENCH_FILES          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# one power session: level $(1), run $(2), scopes $(3), window $(4) $(5), results $(6)
define own_power_level
LEVEL=$(1) DB=$(OWN)/$(1)/layout.odb SPEF=$$(test -f $(OWN)/$(1)/$(1).spef && echo $(OWN)/$(1)/$(1).spef) \
  VCD=$(OWN_POWER)/$(2).vcd RUN=$(2) SCOPES="$(3)" BEGIN_PS=$(4) END_PS=$(5) CORNERS="$(POWER_CORNERS)" OUT=$(6) \
  VCD_NETS="$(PNR_VCD_NETS)" VCD_BEGIN="$(PNR_VCD_BEGIN)" VCD_END="$(PNR_VCD_END)" \
  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/power_level.tcl > $(6).log 2>&1 || { tail -n 5 $(6).log; echo "own checks: power session $(6) failed"; }
endef

# Sessions run side by side on one thread each.
$(OWN_POWER)/%.results: FLOW_THREADS := 1
$(OWN_POWER)/%.results: $(OWN)/rop_slice/chains.txt $(OWN)/rop_cluster/chains.txt $(CELL_MODELS) \
                        scripts/power_level.tcl tb/rop_power_cluster_tb.sv $(BENCH_FILES)
	$(own_need_sim)
	$(own_need_vcd)
	@mkdir -p $(OWN_POWER)
	@rm -f $(OWN_POWER)/$*.vcd $(OWN_POWER)/$*.part*
	@if timeout $(OWN_TIMEOUT) $(call SIM_NETLIST,rop_power_cluster_tb,$(OWN_POWER)) $(SIM_RANDOM_START) \
	     $(CELL_MODELS) $(MEMORY_MODELS) $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(BENCH_FILES) tb/rop_power_cluster_tb.sv \
	     +test=$* +seed=$(SEED) $(SIM_PERIOD) +dump=$(OWN_POWER)/$*.vcd > $(OWN_POWER)/$*.log 2>&1; \
	then echo 0 > $(OWN_POWER)/$*.status; else echo $$? > $(OWN_POWER)/$*.status; fi
	@echo "own checks: +test=$* on the netlists, exit $$(cat $(OWN_POWER)/$*.status): $$(grep -v '^ *$$' $(OWN_POWER)/$*.log | tail -n 1)"
	@begin=""; end=""; \
	if [ "$*" = idle ]; then \
	  begin=$$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" { print $$3 * 1000 }' $(OWN_POWER)/$*.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" { print $$3 * 1000 }' $(OWN_POWER)/$*.log); \
	  if [ -z "$$begin" ] || [ -z "$$end" ]; then echo "own checks: no idle window in $(OWN_POWER)/$*.log"; fi; \
	fi; \
	if [ -f $(OWN_POWER)/$*.vcd ] && { [ "$*" != idle ] || [ -n "$$begin" ]; }; then \
	  ( $(call own_power_level,rop_cluster,$*,$(POWER_SCOPE),$$begin,$$end,$(OWN_POWER)/$*.part0) ) & \
	  ( $(call own_power_level,rop_slice,$*,$(wordlist 1,2,$(POWER_SLICE_SCOPES)),$$begin,$$end,$(OWN_POWER)/$*.part1) ) & \
	  ( $(call own_power_level,rop_slice,$*,$(wordlist 3,4,$(POWER_SLICE_SCOPES)),$$begin,$$end,$(OWN_POWER)/$*.part2) ) & \
	  ( $(call own_power_level,rop_slice,$*,$(wordlist 5,6,$(POWER_SLICE_SCOPES)),$$begin,$$end,$(OWN_POWER)/$*.part3) ) & \
	  wait; \
	fi; \
	cat $(OWN_POWER)/$*.part? 2>/dev/null > $@ || true
	@rm -f $(OWN_POWER)/$*.vcd

# judge idle results $(1) against full-load results $(2)
define own_power_check
	@cat $(1) $(2) > $(OWN_POWER)/results.txt
	@RESULTS=$(OWN_POWER)/results.txt IDLE_LOG=$(dir $(1))idle.log IDLE_STATUS=$$(cat $(dir $(1))idle.status) \
	  WORKLOAD_LOG=$(dir $(2))workload.log WORKLOAD_STATUS=$$(cat $(dir $(2))workload.status) \
	  SCOPES="$(POWER_SCOPE) $(POWER_SLICE_SCOPES)" CORNERS="$(POWER_CORNERS)" \
	  LIMIT=$(OWN_IDLE_LIMIT) MIN_ANNOTATED=$(OWN_MIN_ANNOTATED) \
	  tclsh scripts/check_power.tcl | tee $(OWN_POWER)/check.log
endef

own-power: $(OWN_POWER)/idle.results $(OWN_POWER)/workload.results
	$(call own_power_check,$(OWN_POWER)/idle.results,$(OWN_POWER)/workload.results)

# Standard-cell power of every bench run in the cluster's design file, by
# level, at the typical corner, against the power workload
POWER_RUNS = $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)

# judge results $(1) of runs $(2) into folder $(3)
define own_power_runs_check
	@cat $(1) > $(3)/runs.txt
	@RESULTS=$(3)/runs.txt RUNS="$(2)" FOLDER=$(OWN_POWER) PEAK=workload CORNER=typical \
	  TOP_SCOPE=$(POWER_SCOPE) SLICE_SCOPES="$(POWER_SLICE_SCOPES)" \
	  SLICE_ESTIMATE=build/rop_slice/reports/ir_power.rpt TOP_ESTIMATE=build/rop_cluster/ir_floorplan/ir_floorplan.rpt \
	  tclsh scripts/check_power_runs.tcl | tee $(3)/runs_check.log
endef

.PHONY: own-power-runs own-fault-power-runs
own-power-runs: $(POWER_RUNS:%=$(OWN_POWER)/%.results)
	@test -n "$(POWER_RUNS)" || { echo "own checks: no bench runs in design.json"; exit 1; }
	$(call own_power_runs_check,$(POWER_RUNS:%=$(OWN_POWER)/%.results),$(POWER_RUNS),$(OWN_POWER))

# A run other than the workload that draws more at the top, and a run
# without figures
own-fault-power-runs: $(POWER_RUNS:%=$(OWN_POWER)/%.results)
	@mkdir -p $(OWN_FAULT)/power_runs
	cat $^ | sed -f tests/cases/faults/power_runs_damage.sed > $(OWN_FAULT)/power_runs/damaged.results
	@if cat $^ | cmp -s - $(OWN_FAULT)/power_runs/damaged.results; then echo "own-fault-power-runs: the damage changed nothing"; exit 1; fi
	! $(MAKE) --no-print-directory own-power-runs-fault-check > $(OWN_FAULT)/power_runs.log 2>&1
	grep -q '^FAIL peak_top: +test=rules draws more' $(OWN_FAULT)/power_runs.log
	grep -q '^FAIL levels: +test=axi has no typical figure' $(OWN_FAULT)/power_runs.log
	@echo "own-fault-power-runs: the power runs check failed on its damaged results as expected"

.PHONY: own-power-runs-fault-check
own-power-runs-fault-check:
	$(call own_power_runs_check,$(OWN_FAULT)/power_runs/damaged.results,$(POWER_RUNS),$(OWN_FAULT)/power_runs)

# IR drop over both levels at 1.25 times the workload's power, from sign-off's
# ir checks of the final layouts: the slice's own drop from its supply pins,
# and the top's from the bumps, at the slices and at the spine's cells
OWN_IR_SLICE ?= build/signoff/rop_slice/ir
OWN_IR_TOP   ?= build/signoff/rop_cluster/ir

own-ir:
	@SLICE=$(OWN_IR_SLICE) TOP=$(OWN_IR_TOP) SCALE=1.25 LIMIT=3.0 tclsh scripts/check_ir.tcl

# Each check must fail on its damaged input, with the failures named here.
OWN_FAULT := $(OWN)/fault

own-faults: own-fault-scan own-fault-cells own-fault-power own-fault-power-runs own-fault-ir own-fault-ports
	@echo "own-faults: every check failed on its damaged input as expected"

# The damaged slice's netlist also gets a second definition of a kit cell,
# which the simulator reports and runs with, after it is written and before
# the shift run.
own-fault-scan: $(OWN)/rop_slice/chains.txt $(CELL_MODELS)
	@mkdir -p $(OWN_FAULT)
	DB=$(OWN)/rop_slice/layout.odb DAMAGED=$(OWN_FAULT)/scan_slice.odb \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/scan_damage.tcl > $(OWN_FAULT)/scan_damage.log 2>&1
	rm -rf $(OWN_FAULT)/scan
	$(MAKE) --no-print-directory OWN=$(OWN_FAULT)/scan OWN_DB_rop_slice=$(OWN_FAULT)/scan_slice.odb \
	  $(OWN_FAULT)/scan/rop_slice/chains.txt > $(OWN_FAULT)/scan_netlist.log 2>&1
	cat tests/cases/faults/scan_cell_twice.v >> $(OWN_FAULT)/scan/rop_slice/rop_slice.v
	! $(MAKE) --no-print-directory OWN=$(OWN_FAULT)/scan OWN_DB_rop_slice=$(OWN_FAULT)/scan_slice.odb \
	  CELL_MODELS=$(CELL_MODELS) own-scan-slice > $(OWN_FAULT)/scan.log 2>&1
	grep -q '^FAIL shift: scan_out\[2\]: the pattern never arrived' $(OWN_FAULT)/scan.log
	grep -q '^FAIL coverage: 10' $(OWN_FAULT)/scan.log
	grep -q '^FAIL record: scan_out\[9\]' $(OWN_FAULT)/scan.log
	grep -q '^FAIL scan_enable: 1 of ' $(OWN_FAULT)/scan.log
	grep -q '^FAIL sequential: .* 2 neither, first .*DFFHQNx1_ASAP7_75t_R, off_chain' $(OWN_FAULT)/scan.log
	grep -q '^FAIL log: 1 module_twice lines' $(OWN_FAULT)/scan.log
	@echo "own-fault-scan: the scan check failed on its damaged slice as expected"

own-fault-cells:
	@mkdir -p $(OWN_FAULT)
	DB=$(OWN_START_DB_rop_slice) DAMAGED=$(OWN_FAULT)/cells_start.odb DAMAGE=start \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/cells_damage.tcl > $(OWN_FAULT)/cells_damage_start.log 2>&1
	DB=$(OWN_END_DB_rop_slice) DAMAGED=$(OWN_FAULT)/cells_end.odb DAMAGE=end \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/cells_damage.tcl > $(OWN_FAULT)/cells_damage_end.log 2>&1
	! $(MAKE) --no-print-directory OWN=$(OWN_FAULT)/cells OWN_START_DB_rop_slice=$(OWN_FAULT)/cells_start.odb \
	  OWN_END_DB_rop_slice=$(OWN_FAULT)/cells_end.odb own-cells > $(OWN_FAULT)/cells.log 2>&1
	grep -q '^FAIL start_utilization' $(OWN_FAULT)/cells.log
	grep -q '^FAIL slvt: ' $(OWN_FAULT)/cells.log
	@echo "own-fault-cells: the cell check failed on its damaged slice databases as expected"

# A slice root gate that never closes: the idle run on slices whose gate at
# the clock entry is held open, against the full load of the real netlists.
own-fault-power: $(OWN_POWER)/workload.results
	@mkdir -p $(OWN_FAULT)/power
	sed -f tests/cases/faults/power_ungated.sed $(POWER_SLICE_NETLIST) > $(OWN_FAULT)/power/rop_slice.v
	@if cmp -s $(POWER_SLICE_NETLIST) $(OWN_FAULT)/power/rop_slice.v; then echo "own-fault-power: the damage changed nothing"; exit 1; fi
	rm -f $(OWN_FAULT)/power/idle.results
	$(MAKE) --no-print-directory OWN_POWER=$(OWN_FAULT)/power POWER_SLICE_NETLIST=$(OWN_FAULT)/power/rop_slice.v \
	  $(OWN_FAULT)/power/idle.results > $(OWN_FAULT)/power_run.log 2>&1
	! $(MAKE) --no-print-directory OWN_POWER=$(OWN_FAULT)/power own-power-fault-check > $(OWN_FAULT)/power.log 2>&1
	grep -q '^FAIL idle_power' $(OWN_FAULT)/power.log
	@echo "own-fault-power: the power check failed on slices with their root gates held open as expected"

.PHONY: own-power-fault-check
own-power-fault-check:
	$(call own_power_check,$(OWN_FAULT)/power/idle.results,$(OWN)/power/workload.results)

# The summed check on a slice with a cell 2% low on its power rail and a top
# whose ground table has lost the spine, then the flow's slice run on a record
# that puts the slice at 150 mW
own-fault-ir:
	@mkdir -p $(OWN_FAULT)/ir/slice $(OWN_FAULT)/ir/top $(OWN_FAULT)/ir/stage
	cp $(OWN_IR_SLICE)/VDD.log $(OWN_IR_SLICE)/VSS.log $(OWN_IR_SLICE)/VSS.voltage.csv $(OWN_FAULT)/ir/slice/
	sed -f tests/cases/faults/ir_slice_damage.sed $(OWN_IR_SLICE)/VDD.voltage.csv > $(OWN_FAULT)/ir/slice/VDD.voltage.csv
	cp $(OWN_IR_TOP)/VDD.log $(OWN_IR_TOP)/VSS.log $(OWN_IR_TOP)/VDD.voltage.csv $(OWN_FAULT)/ir/top/
	sed -f tests/cases/faults/ir_top_damage.sed $(OWN_IR_TOP)/VSS.voltage.csv > $(OWN_FAULT)/ir/top/VSS.voltage.csv
	! $(MAKE) --no-print-directory OWN_IR_SLICE=$(OWN_FAULT)/ir/slice OWN_IR_TOP=$(OWN_FAULT)/ir/top \
	  own-ir > $(OWN_FAULT)/ir.log 2>&1
	grep -q '^FAIL VDD: in a slice: ' $(OWN_FAULT)/ir.log
	grep -q '^FAIL report: no VSS drop at the spine' $(OWN_FAULT)/ir.log
	grep -q '^PASS VDD: in the spine: ' $(OWN_FAULT)/ir.log
	sed -f tests/cases/faults/ir_record_damage.sed runs/signoff.csv > $(OWN_FAULT)/ir/stage/signoff.csv
	! LEVEL=rop_slice STAGE=ir IR_RECORD=$(OWN_FAULT)/ir/stage/signoff.csv IR_REPORTS=$(OWN_FAULT)/ir/stage \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) flow/lib/run.tcl > $(OWN_FAULT)/ir_stage.log 2>&1
	grep -q 'ir: over the share of 0.5% at 1.25 times the workload' $(OWN_FAULT)/ir_stage.log
	grep -q '^workload power 150.000 mW' $(OWN_FAULT)/ir/stage/ir_drop.txt
	@echo "own-fault-ir: the summed IR check and the slice's IR run failed on their damaged inputs as expected"

# pictures of the spare-cell islands on each level's final DEF, with the
# top's control registers in blue
.PHONY: spares-image
spares-image: doc/images/rop_slice_spares.png doc/images/rop_cluster_spares.png
doc/images/rop_slice_spares.png: build/rop_slice/6_final.def scripts/spares_image.py
	python3 scripts/spares_image.py $< $@ - $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
doc/images/rop_cluster_spares.png: build/rop_cluster/6_final.def build/rop_slice/rop_slice.lef scripts/spares_image.py
	python3 scripts/spares_image.py $< $@ u_regs. build/rop_slice/rop_slice.lef

# leakage of the spare cells against each level's standard cells, at TT and
# SS, and its fault run on a database from before placement, which has none
.PHONY: own-spare-power own-fault-spare-power
own-spare-power:
	@mkdir -p $(OWN)/spare_power
	for level in rop_slice rop_cluster; do \
	  LEVEL=$$level DB=build/$$level/6_final.odb OUT=$(OWN)/spare_power/$$level.txt \
	    timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/spare_power.tcl > $(OWN)/spare_power/$$level.log 2>&1 || \
	    { tail -n 5 $(OWN)/spare_power/$$level.log; exit 1; }; \
	  cat $(OWN)/spare_power/$$level.txt; \
	done
own-fault-spare-power:
	@mkdir -p $(OWN)/spare_power
	! LEVEL=rop_slice DB=build/rop_slice/3_pdn.odb OUT=$(OWN)/spare_power/fault.txt \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/spare_power.tcl > $(OWN)/spare_power/fault.log 2>&1
	grep -q "spare_power: no spare cells" $(OWN)/spare_power/fault.log
	@echo "own-fault-spare-power: the leakage report failed on a database without spares, as expected"
