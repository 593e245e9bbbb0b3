# Hand-off views of a level for chip integration, their read-back check and
# its fault run

HANDOFF        ?= build/handoff
HANDOFF_DIR     = $(HANDOFF)/$(LEVEL)
HANDOFF_WORK    = build/handoff_work/$(LEVEL)
HANDOFF_MODES  := func shift
HANDOFF_LEVELS := rop_slice rop_cluster

# Sign-off times the slice at the corners named for its views in the top's
# configuration; both levels hand off a view at each of them.
HANDOFF_CORNERS := $(shell python3 scripts/handoff_config.py corners signoff/rop_cluster.toml rop_slice 2>/dev/null)

# The port delays count from the register nearest the mean clock arrival,
# which differs by corner, so each mode has one file per corner and each
# must give the project's slacks at its corner. The read-back check times
# the netlist at the first.
HANDOFF_SDC_TOLERANCE := 0.01
HANDOFF_CHECK_CORNER   = $(firstword $(HANDOFF_CORNERS))

HANDOFF_NETLIST  = $(HANDOFF_DIR)/$(LEVEL)_no_physical.v
HANDOFF_PHYSICAL = $(HANDOFF_DIR)/$(LEVEL)_with_physical.v
HANDOFF_SPEF     = $(HANDOFF_DIR)/$(LEVEL).spef
HANDOFF_LIBS     = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(LEVEL)_%.lib)
HANDOFF_SCENES   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode).%))
HANDOFF_SDCS     = $(HANDOFF_SCENES:%=$(HANDOFF_DIR)/$(LEVEL).%.sdc)
HANDOFF_BUMPS    = $(if $(filter rop_cluster,$(LEVEL)),$(HANDOFF_DIR)/$(LEVEL)_bumps.txt)
HANDOFF_README   = $(if $(filter rop_cluster,$(LEVEL)),$(HANDOFF_DIR)/README)
HANDOFF_FILES    = $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_LIBS) \
                   $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_SPEF) $(HANDOFF_SDCS) \
                   $(HANDOFF_DIR)/sdc_check.txt $(HANDOFF_BUMPS) $(HANDOFF_README)

.PHONY: handoff-folder handoff-check handoff-check-level handoff-check-fault

# every level, slice first: the top's views read the slice's
ifeq ($(origin LEVEL),file)
handoff:
	@if [ -z "$(HANDOFF_CORNERS)" ]; then echo "handoff: no corners from signoff/rop_cluster.toml"; exit 1; fi
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory $(level)-handoff &&) true
endif

handoff-folder: $(HANDOFF_DIR)/MANIFEST

# views that the level's own stages wrote
$(HANDOFF_DIR)/$(LEVEL).gds: $(BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/$(LEVEL).lef: $(BUILD)/$(LEVEL).lef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(BUILD)/$(LEVEL)_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# The kit has one set of extraction rules, so sign-off's slow, typical and
# fast corners read the same parasitics, and one file serves them all.
$(HANDOFF_SPEF): $(BUILD)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

# both netlists from the final database
$(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) &: $(BUILD)/6_final.odb scripts/handoff_netlists.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	OUT=$(HANDOFF_DIR) $(PNR_RUN) scripts/handoff_netlists.tcl > $(HANDOFF_WORK)/netlists.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/netlists.log; exit 1; }
	grep '^handoff_netlists' $(HANDOFF_WORK)/netlists.log

# Constraints of each mode as the timer holds them after reading the
# project's file at one corner, with the helper's reference pin of that
# corner written out, and the worst slacks with both files. A session takes
# under a minute at the top. One that searches from a port ahead of the
# clock tree would not end, so the time limit fails it.
HANDOFF_TIMING_LIMIT := 600

# mode $(1), corner $(2), constraints $(3), table $(4), more variables $(5)
define handoff_timing
LEVEL=$(LEVEL) MODE=$(1) CORNER=$(2) NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) \
  SDC=$(3) OUT=$(4) $(5) timeout $(HANDOFF_TIMING_LIMIT) env $(VIEWER_RUN) scripts/handoff_timing.tcl > $(4:.txt=.log) 2>&1 || \
  { tail -n 20 $(4:.txt=.log); exit 1; }
endef

# mode $(1), corner $(2)
define handoff_scene
$(HANDOFF_DIR)/$(LEVEL).$(1).$(2).sdc: constraints/$(LEVEL).$(1).sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	$$(call handoff_timing,$(1),$(2),$$<,$(HANDOFF_WORK)/$(1)_$(2)_project.txt,WRITE_SDC=$$@)

$(HANDOFF_WORK)/$(1)_$(2)_handoff.txt: $(HANDOFF_DIR)/$(LEVEL).$(1).$(2).sdc
	$$(call handoff_timing,$(1),$(2),$$<,$$@,)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_scene,$(mode),$(corner)))))

$(HANDOFF_DIR)/sdc_check.txt: $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/$(subst .,_,$(scene))_handoff.txt) scripts/handoff_compare.tcl
	tclsh scripts/handoff_compare.tcl $@.tmp $(HANDOFF_SDC_TOLERANCE) \
	  $(foreach scene,$(HANDOFF_SCENES),$(subst ., ,$(scene)) $(HANDOFF_WORK)/$(subst .,_,$(scene))_project.txt $(HANDOFF_WORK)/$(subst .,_,$(scene))_handoff.txt)
	mv $@.tmp $@

# The top's bumps as a plain table, from the committed bump map. That is
# named by its full path: under its own name the top's rules would run the
# floorplan's IR analysis again and rewrite it.
$(HANDOFF_DIR)/rop_cluster_bumps.txt: $(CURDIR)/signoff/rop_cluster.bumps.toml scripts/handoff_config.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_config.py bumps signoff/rop_cluster.bumps.toml $@

# the top's notes on its timing views, read from the views themselves
$(HANDOFF_DIR)/README: $(HANDOFF_LIBS) scripts/handoff_config.py
	python3 scripts/handoff_config.py notes $@.tmp $(HANDOFF_LIBS)
	mv $@.tmp $@

# name, size in bytes and SHA-256 of every file, written last
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@if [ -z "$(HANDOFF_CORNERS)" ]; then echo "handoff: no corners from signoff/rop_cluster.toml"; exit 1; fi
	cd $(HANDOFF_DIR) && for file in $(notdir $^); do \
	  printf '%s  %s  %s\n' "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	done > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@echo "handoff: $(words $^) files of $(LEVEL) in $(HANDOFF_DIR)"

# Every view read back once by the tool that consumes it, and the manifest
# against the files. A read that fails or reports an error fails the level.
HANDOFF_CHECK = $(HANDOFF_WORK)/check

handoff-check:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(LEVEL_ENV) $(MAKE) --no-print-directory LEVEL=$$level handoff-check-level || status=1; \
	done; \
	exit $$status

handoff-check-level:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/*.log $(HANDOFF_CHECK)/*.status
	@status=0; \
	for file in $(HANDOFF_FILES) $(HANDOFF_DIR)/MANIFEST; do \
	  [ -f $$file ] || { echo "FAIL $(LEVEL): missing $$file"; status=1; }; \
	done; \
	( cd $(HANDOFF_DIR) && while read -r sum size file; do \
	    [ "$$(stat -c %s $$file 2>/dev/null)" = "$$size" ] && echo "$$sum  $$file" | sha256sum -c --quiet - 2>/dev/null || \
	      { echo "FAIL manifest: $$file differs from its line"; exit 1; }; \
	  done < MANIFEST ) || status=1; \
	LEVEL=$(LEVEL) LEF=$(HANDOFF_DIR)/$(LEVEL).lef LIBS="$(HANDOFF_LIBS)" \
	  $(PNR_RUN) scripts/handoff_check_layout.tcl > $(HANDOFF_CHECK)/layout.log 2>&1 && echo 0 > $(HANDOFF_CHECK)/layout.status || echo $$? > $(HANDOFF_CHECK)/layout.status; \
	LEVEL=$(LEVEL) HANDOFF=$(HANDOFF) CORNER=$(HANDOFF_CHECK_CORNER) LEF=$(HANDOFF_DIR)/$(LEVEL).lef \
	  LIBS="$(HANDOFF_LIBS)" NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF_DIR)/$(LEVEL).func.$(HANDOFF_CHECK_CORNER).sdc \
	  $(VIEWER_RUN) scripts/handoff_check_timing.tcl > $(HANDOFF_CHECK)/timing.log 2>&1 && echo 0 > $(HANDOFF_CHECK)/timing.status || echo $$? > $(HANDOFF_CHECK)/timing.status; \
	LEVEL=$(LEVEL) HANDOFF=$(HANDOFF) CORNER=$(HANDOFF_CHECK_CORNER) NETLIST=$(HANDOFF_PHYSICAL) \
	  $(VIEWER_RUN) scripts/handoff_check_timing.tcl > $(HANDOFF_CHECK)/physical.log 2>&1 && echo 0 > $(HANDOFF_CHECK)/physical.status || echo $$? > $(HANDOFF_CHECK)/physical.status; \
	$(STREAM_RUN) -rd gds=$(HANDOFF_DIR)/$(LEVEL).gds -rd top=$(LEVEL) -r scripts/handoff_check_gds.py \
	  > $(HANDOFF_CHECK)/gds.log 2>&1 && echo 0 > $(HANDOFF_CHECK)/gds.status || echo $$? > $(HANDOFF_CHECK)/gds.status; \
	for log in layout timing physical gds; do \
	  code=$$(cat $(HANDOFF_CHECK)/$$log.status); \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/$$log.log || true; \
	  if [ "$$code" != 0 ]; then \
	    status=1; \
	    grep -q '^FAIL' $(HANDOFF_CHECK)/$$log.log || \
	      echo "FAIL $$log: the session ended with $$code before its verdict (see $(HANDOFF_CHECK)/$$log.log)"; \
	  fi; \
	  grep -q -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/$$log.log || { echo "FAIL $$log: no verdict"; status=1; }; \
	  if grep -E '^(\[ERROR|Error)' $(HANDOFF_CHECK)/$$log.log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL handoff-check $(LEVEL)"; exit 1; fi; \
	echo "PASS handoff-check $(LEVEL)"

# A copy of the slice's folder whose slow Liberty has one group opened with
# the wrong bracket must fail the manifest and both tools' reads of it. The
# timer ends on that file without a message of its own, so its session
# counts as failed by its exit. Then the slice's functional constraints with
# the configuration port's input delays moved must fail the slack
# comparison against the project's.
HANDOFF_FAULT = build/handoff_fault

handoff-check-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/rop_slice
	cp -l build/handoff/rop_slice/* $(HANDOFF_FAULT)/rop_slice/
	rm $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib
	sed -f tests/cases/faults/handoff_liberty_damage.sed build/handoff/rop_slice/rop_slice_slow.lib \
	  > $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib
	! cmp -s build/handoff/rop_slice/rop_slice_slow.lib $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib
	! $(LEVEL_ENV) $(MAKE) --no-print-directory LEVEL=rop_slice HANDOFF=$(HANDOFF_FAULT) \
	  HANDOFF_WORK=$(HANDOFF_FAULT)/work handoff-check-level > $(HANDOFF_FAULT)/check.log 2>&1
	grep -q '^FAIL manifest: rop_slice_slow.lib' $(HANDOFF_FAULT)/check.log
	grep -q '^FAIL liberty $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib' $(HANDOFF_FAULT)/work/check/layout.log
	grep -qE '^FAIL (liberty $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib|timing: the session ended)' $(HANDOFF_FAULT)/check.log
	! grep -q '^PASS liberty $(HANDOFF_FAULT)/rop_slice/rop_slice_slow.lib' $(HANDOFF_FAULT)/check.log
	@echo "handoff-check-fault: the check failed on a damaged Liberty view as expected"
	sed -f tests/cases/faults/handoff_sdc_damage.sed build/handoff/rop_slice/rop_slice.func.$(HANDOFF_CHECK_CORNER).sdc \
	  > $(HANDOFF_FAULT)/rop_slice.func.sdc
	! cmp -s build/handoff/rop_slice/rop_slice.func.$(HANDOFF_CHECK_CORNER).sdc $(HANDOFF_FAULT)/rop_slice.func.sdc
	LEVEL=rop_slice MODE=func CORNER=$(HANDOFF_CHECK_CORNER) NETLIST=build/handoff/rop_slice/rop_slice_no_physical.v \
	  SPEF=build/handoff/rop_slice/rop_slice.spef SDC=$(HANDOFF_FAULT)/rop_slice.func.sdc OUT=$(HANDOFF_FAULT)/func_handoff.txt \
	  timeout $(HANDOFF_TIMING_LIMIT) env $(VIEWER_RUN) scripts/handoff_timing.tcl > $(HANDOFF_FAULT)/func_handoff.log 2>&1
	! tclsh scripts/handoff_compare.tcl $(HANDOFF_FAULT)/sdc_check.txt $(HANDOFF_SDC_TOLERANCE) \
	  func $(HANDOFF_CHECK_CORNER) build/handoff_work/rop_slice/func_$(HANDOFF_CHECK_CORNER)_project.txt $(HANDOFF_FAULT)/func_handoff.txt \
	  > $(HANDOFF_FAULT)/compare.log 2>&1
	grep -q '^FAIL [1-9]' $(HANDOFF_FAULT)/compare.log
	grep -q '^func  *$(HANDOFF_CHECK_CORNER)  *in:cfg  *setup .* DIFFERS' $(HANDOFF_FAULT)/sdc_check.txt
	@echo "handoff-check-fault: the slack comparison failed on damaged constraints as expected"
