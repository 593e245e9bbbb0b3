# Equivalence checks with eqcheck: the reference from gatesyn, the job files
# and the runs. scripts/equiv.mk holds the targets and the levels' facts.

ifndef EQUIV
include tools/tools.mk
endif

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 600

# Reference: the RTL as one flat module of word-level cells, the partitions'
# macros as boxes, with outputs that the netlist lacks left out. Its ports go
# to OUT.boxes.
# $(call equiv_reference,TOP,OUT,LIBRARIES,BOXES,LEFT_OUT,SOURCES)
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(2).findings -o $(2) $(6)

# Job of one step, kind rtl (reference against a netlist) or netlist.
# $(call equiv_job,FILE,KIND,TOP,GOLDEN,CANDIDATE,BOXES,LIBRARIES,CLOCKS,HELD)
equiv_job = tclsh tools/equiv_job.tcl $(1) kind=$(2) top=$(3) golden=$(4) candidate=$(5) boxes=$(6) \
  libraries="$(7)" clocks="$(8)" held="$(9)" threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET_S)

# one step in FOLDER; exit 0 only for a proof
# $(call equiv_run,FOLDER,JOB)
equiv_run = EQUIV=$(EQUIV) bash tools/equiv_run.sh $(1) $(2)
