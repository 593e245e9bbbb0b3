# Layout stage of one level; make sets LEVEL and STAGE

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/scan_gates.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl

set_thread_count $::env(FLOW_THREADS)
source flow/lib/stage_$::env(STAGE).tcl
