# rop_cluster ECO edits on the routed top

# Timed as sign-off times the extracted wires: setup, then hold, which alone
# takes the delay cells and pads only what setup leaves. The round keeps 5 ps
# of setup in hand, through hold repair too: the ends from res_ready need
# hold at the fast corner in shift mode and setup at the slow corner, and
# hold repair alone took their setup from 22.8 to 5.2 ps (run hold-margin-1).
repair_timing -setup -setup_margin 5
flow_repair_hold -setup_margin 5
