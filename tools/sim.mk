# Simulation with poppy: bench runs, the four-state reset check and its planted fault

ifndef SIM
include tools/tools.mk
endif

SIM_THREADS := 4
SIM_OPTIONS  = $(SIM_FLAGS) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_PERIOD  := +period_ns=0.7407
SIM_TIMEOUT := 600
SIM_DIR     := build/sim
TEST        ?= smoke
SEED        ?= 1

SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

# benches: top, sources, the design file that lists its runs
slice_TOP       := rop_slice_tb
slice_FILES      = -f tb/rop_slice_tb.f
slice_DESIGN    := designs/rop_slice.json
cluster_TOP     := rop_cluster_tb
cluster_FILES    = -f tb/rop_cluster_tb.f
cluster_DESIGN  := design.json

.PHONY: sim-slice sim-cluster sim-slice-all sim-cluster-all xcheck xcheck-slice xcheck-cluster xcheck-cluster-forced \
        xcheck-fault

# One run of bench $(1), plusargs in $$args, named $$name. A run passes when it exits 0 and
# its last line is BENCH PASS, with no BENCH FAIL and no error or fatal message.
define sim_run
log=$(SIM_DIR)/$(1)/$$name.log; \
begin=$$(date +%s.%N); \
if timeout $(SIM_TIMEOUT) $(SIM) $(SIM_OPTIONS) --cache $(SIM_DIR)/$(1)/cache --top $($(1)_TOP) --seed $(SEED) \
     $($(1)_FILES) $$args $(SIM_PERIOD) > $$log 2> $$log.err; then rc=0; else rc=$$?; fi; \
seconds=$$(echo "$$begin $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1 || true); \
if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '^FATAL' $$log; then verdict=PASS; else verdict=FAIL; fi; \
printf '%-6s %-34s %6s s  %s\n' $(1) "$$name" $$seconds $$verdict; \
if [ $$verdict = FAIL ]; then \
  echo "       exit $$rc, log $$log"; \
  grep -h -m 3 -e 'BENCH FAIL' -e '^ERROR' -e '^FATAL' -e 'error' $$log $$log.err | sed 's/^/       /' || true; \
fi
endef

# Runs of bench $(1): the plusargs in its design file, else the bench's own +test names
define sim_runs
if [ -f $($(1)_DESIGN) ]; then \
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $($(1)_DESIGN); \
else \
  echo "$($(1)_DESIGN) not found: runs are the +test names of $($(1)_TOP)" >&2; \
  sed -n 's/^ *"\([a-z0-9_]*\)": *test_[a-z0-9_]*();.*/+test=\1/p' tb/$($(1)_TOP).sv; \
fi
endef

# single runs: make sim-slice TEST=name SEED=n
sim-slice sim-cluster: sim-%:
	@mkdir -p $(SIM_DIR)/$*
	@args="+test=$(TEST) +seed=$(SEED)"; name="test=$(TEST),seed=$(SEED)"; \
	$(call sim_run,$*); \
	[ $$verdict = PASS ]

# every run of a bench
sim-slice-all sim-cluster-all: sim-%-all:
	@mkdir -p $(SIM_DIR)/$*
	@$(call sim_runs,$*) > $(SIM_DIR)/$*/runs.txt
	@if [ ! -s $(SIM_DIR)/$*/runs.txt ]; then echo "no runs found for $*"; exit 1; fi
	@passed=0; failed=0; start=$$(date +%s.%N); \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^ *+//' -e 's/ *$$//' -e 's/  *+/,/g'); \
	  $(call sim_run,$*); \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(SIM_DIR)/$*/runs.txt; \
	total=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	echo "$*: $$passed passed, $$failed failed, $$total s"; \
	[ $$failed -eq 0 ]

# Four-state reset check: registers and memories start unknown, and no control output may be
# unknown after reset. It passes on exit 0 with XCHECK PASS and no XCHECK FAIL.
xcheck: xcheck-slice xcheck-cluster

xcheck-slice xcheck-cluster: xcheck-%:
	@mkdir -p $(SIM_DIR)/xcheck
	@log=$(SIM_DIR)/xcheck/$*.log; \
	if timeout $(SIM_TIMEOUT) $(SIM) $(SIM_OPTIONS) --cache $(SIM_DIR)/xcheck/cache --top rop_$*_xcheck --seed $(SEED) \
	     $(SIM_MODELS) -f rtl/rop_$*.f tb/rop_$*_xcheck.sv $(SIM_PERIOD) > $$log 2> $$log.err; then rc=0; else rc=$$?; fi; \
	if [ $$rc -eq 0 ] && grep -q -x 'XCHECK PASS' $$log && ! grep -q 'XCHECK FAIL' $$log; then \
	  echo "xcheck $*: pass"; \
	else \
	  echo "xcheck $*: fail (exit $$rc, log $$log)"; \
	  grep -h -e 'XCHECK FAIL' -e '^ERROR' -e '^FATAL' -e 'error' $$log $$log.err | head -n 10 | sed 's/^/  /' || true; \
	  exit 1; \
	fi

# The top once more from the failing start state that its bench deposits under +forced_start
xcheck-cluster: xcheck-cluster-forced

xcheck-cluster-forced:
	@mkdir -p $(SIM_DIR)/xcheck
	@log=$(SIM_DIR)/xcheck/cluster_forced.log; \
	if timeout $(SIM_TIMEOUT) $(SIM) $(SIM_OPTIONS) --cache $(SIM_DIR)/xcheck/cache_forced --top rop_cluster_xcheck --seed $(SEED) \
	     $(SIM_MODELS) -f rtl/rop_cluster.f tb/rop_cluster_xcheck.sv $(SIM_PERIOD) +forced_start > $$log 2> $$log.err; then rc=0; else rc=$$?; fi; \
	if [ $$rc -eq 0 ] && grep -q -x 'XCHECK PASS' $$log && ! grep -q 'XCHECK FAIL' $$log; then \
	  echo "xcheck cluster forced start: pass"; \
	else \
	  echo "xcheck cluster forced start: fail (exit $$rc, log $$log)"; \
	  grep -h -e 'XCHECK FAIL' -e '^ERROR' -e '^FATAL' -e 'error' $$log $$log.err | head -n 10 | sed 's/^/  /' || true; \
	  exit 1; \
	fi

# The same check on a copy of the checkout with one reset removed, which it must catch
FAULT_DIR    := $(SIM_DIR)/fault
FAULT_PATCH  := tests/cases/faults/xcheck_no_reset.patch
FAULT_EXPECT := XCHECK FAIL req_valid 1

xcheck-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	rsync -a --exclude /build --exclude /.git ./ $(FAULT_DIR)/
	patch -d $(FAULT_DIR) -p1 --forward --batch < $(FAULT_PATCH)
	@if $(MAKE) --no-print-directory -C $(FAULT_DIR) -f tools/sim.mk -k xcheck > $(FAULT_DIR)/xcheck.log 2>&1; then \
	  cat $(FAULT_DIR)/xcheck.log; echo "xcheck-fault: the check passed on the patched copy"; exit 1; \
	fi
	@cat $(FAULT_DIR)/xcheck.log
	@if grep -q -x -F '$(FAULT_EXPECT)' $(FAULT_DIR)/$(SIM_DIR)/xcheck/slice.log; then \
	  echo "xcheck-fault: the check failed on the patched copy as expected ($(FAULT_EXPECT))"; \
	else \
	  echo "xcheck-fault: the check failed without '$(FAULT_EXPECT)'"; exit 1; \
	fi

# netlist runs of the own checks: $(call SIM_NETLIST,top,work folder); registers start unknown
SIM_NETLIST      = $(SIM) $(SIM_OPTIONS) --cache $(2)/cache --top $(1)
SIM_RANDOM_START = -initreg random:$(SEED)
