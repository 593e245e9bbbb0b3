# DRC draws with chosen seeds, their window coverage, and its fault run

DRC_OUT  ?= build/drc
DRC_JOBS ?= 4

# Seeds to draw, given on the command line. A draw depends on the seed and on
# the layout's signal wiring, so the seeds are chosen on each new layout from
# runs stopped once their clips are written (run record drc-coverage-1). The
# release run's own draw is seed 0.
DRC_SEEDS ?=

.PHONY: drc-draws drc-coverage drc-coverage-fault drc-kinds drc-kinds-fault

# one level's draws, one after another; a draw with a marker is named at the end
drc-draws:
	@if [ -z "$(DRC_SEEDS)" ]; then echo "drc-draws: no seeds given (DRC_SEEDS)"; exit 1; fi
	@failed=""; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(LEVEL).toml --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(DRC_OUT)/$(LEVEL)-seed$$seed || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "drc-draws: $(LEVEL) failed with seeds$$failed"; exit 1; fi

drc-coverage:
	python3 scripts/drc_windows.py --list --complete $(wildcard $(DRC_OUT)/$(LEVEL)-seed*)

# A run folder with one clip cut short, and one with no clip, must both fail.
drc-coverage-fault:
	@run="$(firstword $(wildcard $(DRC_OUT)/$(LEVEL)-seed*))"; \
	if [ -z "$$run" ]; then echo "drc-coverage-fault: no draw of $(LEVEL) in $(DRC_OUT)"; exit 1; fi; \
	mkdir -p $(DRC_OUT)/fault/no_clips/drc; \
	python3 tests/cases/faults/drc_run_damage.py $$run $(DRC_OUT)/fault/cut_clip; \
	! python3 scripts/drc_windows.py $(DRC_OUT)/fault/cut_clip > $(DRC_OUT)/fault/cut_clip.log 2>&1; \
	grep -q "FAIL .*window[0-9]*\.gds can't be read" $(DRC_OUT)/fault/cut_clip.log; \
	! python3 scripts/drc_windows.py $(DRC_OUT)/fault/no_clips > $(DRC_OUT)/fault/no_clips.log 2>&1; \
	grep -q "FAIL no window clips" $(DRC_OUT)/fault/no_clips.log; \
	echo "drc-coverage-fault: the coverage report failed on a cut clip and on a run with no clip, as expected"

# The top's windows by kind (top cells, over a memory, over a slice, margin
# or channel) and how many of each its draws read
drc-kinds:
	python3 scripts/drc_window_kinds.py build/rop_cluster/6_final.def build/rop_slice/6_final.def \
	  $(wildcard $(DRC_OUT)/rop_cluster-seed*)

# The slice's DEF given as the top's has no slices and must fail.
drc-kinds-fault:
	@run="$(firstword $(wildcard $(DRC_OUT)/rop_cluster-seed*))"; \
	if [ -z "$$run" ]; then echo "drc-kinds-fault: no draw of rop_cluster in $(DRC_OUT)"; exit 1; fi; \
	mkdir -p $(DRC_OUT)/fault; \
	! python3 scripts/drc_window_kinds.py build/rop_slice/6_final.def build/rop_slice/6_final.def $$run \
	  > $(DRC_OUT)/fault/kinds.log 2>&1; \
	grep -q "FAIL build/rop_slice/6_final.def: 0 slices, not 6" $(DRC_OUT)/fault/kinds.log; \
	echo "drc-kinds-fault: the window kinds failed on a top without slices, as expected"
