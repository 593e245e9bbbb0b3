# rop_cluster ECO edits on the routed top

# Timed as sign-off times the extracted wires: setup, then hold, which alone
# takes the delay cells and pads only what setup leaves. The round keeps 5 ps
# of setup in hand, through hold repair too: the ends from res_ready need
# hold at the fast corner in shift mode and setup at the slow corner, and
# hold repair alone took their setup from 22.8 to 5.2 ps (run hold-margin-1).
repair_timing -setup -setup_margin 5
flow_repair_hold -setup_margin 5

# Hold repair leaves ends whose cell would sit on a net shared with an end
# short of setup, such as u_req_merge.read_select from req_ready beside
# req_valid (run record hold-margin-1). Each gets a buffer of its own at its
# pin, the fastest that brings it to the margin with 5 ps of setup kept.
flow_mend_hold {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R} 5
