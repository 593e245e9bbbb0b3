# Protocol models of the refinement loop (outside CI)
#
#   make model                   specified rules, every run must pass
#   make model-counterexamples   old rules put back, every run must fail its check

MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

model_default_goal := $(.DEFAULT_GOAL)

# model_build NAME,SOURCE,CONSTANTS,THREADS
# Copies the model with its constants set, then builds the verifier.
define model_build
	@command -v $(RUMUR) >/dev/null || { echo "model $(1): FAIL, $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(MODEL_BUILD)/$(1).m || { echo "model $(1): FAIL, no constant $$name in $(2)"; exit 1; }; \
	  sed -i "s/^\(  $$name : \)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(4) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# model_pass NAME,SOURCE,CONSTANTS
define model_pass
	$(call model_build,$(1),$(2),$(3),$(MODEL_THREADS))
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $(MODEL_BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL after $$seconds s, see $(MODEL_BUILD)/$(1).log"; \
	  grep -m 1 -E 'failed|eadlock|not hit' $(MODEL_BUILD)/$(1).log; exit 1; \
	fi; \
	echo "model $(1): pass, $$states states, $$seconds s"
endef

# model_fail NAME,SOURCE,OLD_RULE,EXPECTED
# One thread, so that the search is breadth first and the trace is short.
define model_fail
	$(call model_build,$(1),$(2),OLD_RULE=$(3),1)
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $(MODEL_BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "counterexample $(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] && grep -qF "$(4)" $(MODEL_BUILD)/$(1).log; then \
	  echo "counterexample $(1): found after $$states states, \"$(4)\""; \
	else \
	  echo "counterexample $(1): FAIL, expected \"$(4)\", see $(MODEL_BUILD)/$(1).log"; \
	  grep -m 1 -E 'failed|eadlock|not hit|No error' $(MODEL_BUILD)/$(1).log; exit 1; \
	fi
endef

MODEL_RUNS := messages pipeline pipeline-three pipeline-partial pipeline-no-forwarding

MODEL_COUNTEREXAMPLES := \
  messages-tile-credits messages-reuse-before-retire messages-control-reset-epoch \
  messages-no-epoch-message messages-coarse-without-epoch messages-tile-on-both-ports \
  messages-tag-without-epoch messages-resets-back-to-back messages-limit-ended-tiles \
  messages-full-reset-keeps-source \
  pipeline-fine-retests-depth pipeline-no-allocation-bypass pipeline-fine-reads-at-r \
  pipeline-fine-writes-at-w

.PHONY: model model-counterexamples $(MODEL_RUNS:%=model-%) $(MODEL_COUNTEREXAMPLES:%=model-%)

model: $(MODEL_RUNS:%=model-%)
model-counterexamples: $(MODEL_COUNTEREXAMPLES:%=model-%)

# specified rules
model-messages:
	$(call model_pass,messages,refine_messages,)
model-pipeline:
	$(call model_pass,pipeline,depth_pipeline,)
model-pipeline-three:
	$(call model_pass,pipeline-three,depth_pipeline,FRAGMENTS=3 IDLE_CYCLES=0)
model-pipeline-partial:
	$(call model_pass,pipeline-partial,depth_pipeline,FULL_COVERAGE=false IDLE_CYCLES=1)

# The depth loop with its forwarding registers removed passes too, since no
# access reads a word half within three cycles of a write to it.
model-pipeline-no-forwarding:
	$(call model_pass,pipeline-no-forwarding,depth_pipeline,OLD_RULE=15)

# old rules
model-messages-tile-credits:
	$(call model_fail,messages-tile-credits,refine_messages,2,flag dropped with the tracker full)
model-messages-reuse-before-retire:
	$(call model_fail,messages-reuse-before-retire,refine_messages,3,tile-retired for a tile that is not closed)
model-messages-control-reset-epoch:
	$(call model_fail,messages-control-reset-epoch,refine_messages,4,tile credits conserved)
model-messages-no-epoch-message:
	$(call model_fail,messages-no-epoch-message,refine_messages,5,tile credits conserved)
model-messages-coarse-without-epoch:
	$(call model_fail,messages-coarse-without-epoch,refine_messages,6,tile credits conserved)
model-messages-tile-on-both-ports:
	$(call model_fail,messages-tile-on-both-ports,refine_messages,7,coarse beat discarded under source rule 3)
model-messages-tag-without-epoch:
	$(call model_fail,messages-tag-without-epoch,refine_messages,8,fine fragment matched a reused tag)
model-messages-resets-back-to-back:
	$(call model_fail,messages-resets-back-to-back,refine_messages,9,tile credits conserved)
model-messages-limit-ended-tiles:
	$(call model_fail,messages-limit-ended-tiles,refine_messages,10,a new tile always finds a free slice)
model-messages-full-reset-keeps-source:
	$(call model_fail,messages-full-reset-keeps-source,refine_messages,11,tile credits conserved)
model-pipeline-fine-retests-depth:
	$(call model_fail,pipeline-fine-retests-depth,depth_pipeline,1,fine fragment's write differs from the in-order result)
model-pipeline-no-allocation-bypass:
	$(call model_fail,pipeline-no-allocation-bypass,depth_pipeline,12,fine fragment's write differs from the in-order result)
model-pipeline-fine-reads-at-r:
	$(call model_fail,pipeline-fine-reads-at-r,depth_pipeline,13,fine fragment's write differs from the in-order result)
model-pipeline-fine-writes-at-w:
	$(call model_fail,pipeline-fine-writes-at-w,depth_pipeline,14,two writes to the single-port color bank in one cycle)

.DEFAULT_GOAL := $(model_default_goal)
