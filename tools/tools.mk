# Tools of the flow and their options. The Makefile and the scripts outside
# tools/ use only these variables.

FLOW_THREADS ?= 4

# synthesis: a Tcl script, its words in $argv
SYNTH       := gatesyn
SYNTH_FLAGS :=
SYNTH_RUN    = $(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl

# place and route: OpenROAD's commands and Tcl
PNR       := laypnr
PNR_FLAGS  = -no_init -no_splash -threads $(FLOW_THREADS) -exit
PNR_RUN    = $(PNR) $(PNR_FLAGS)

# Clock tree options of laypnr's own: without a bound the builder spends skew
# on timing, which the port registers can't afford (5% of the period).
export PNR_CTS_OPTIONS := -max_skew 30

# Hold repair options of laypnr's own, by level. At the top, repair padded
# ends that already met the hold margin for coupling and variation, which no
# limit asks for: the ECO round of cluster-route-40 put 413 delay cells on 873
# such ends, more since the entry registers are early on purpose. Without
# that, sign-off read ends that repair had brought to the margin up to 0.9 ps
# below the flow's figure (cluster-route-41), so a repaired end is aimed 2 ps
# past the margin.
PNR_HOLD_OPTIONS_rop_cluster := -hold_missed_only -hold_beyond 2
export PNR_HOLD_OPTIONS = $(PNR_HOLD_OPTIONS_$(LEVEL))

# simulation and equivalence
SIM       := poppy sim
SIM_FLAGS :=
EQUIV     := eqcheck

# pictures: the router's database is read back as DEF by the open tool
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# GDS stream: the final DEF merged with the kit's cell layouts
STREAM     := klayout
STREAM_RUN  = $(STREAM) -zz

# the layout tool's own read_vcd options, which annotate every net of the dump
PNR_VCD_NETS  := -nets
PNR_VCD_BEGIN := -begin_time
PNR_VCD_END   := -end_time
