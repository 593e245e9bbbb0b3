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
