# rop_cluster ECO edits on the routed top

# Timed on the extracted wires: setup, then hold, which alone takes the delay
# cells and pads only what setup leaves. Sign-off's extraction read five
# paths from frag0_data 2.3 ps slower than this one (run cluster-route-24),
# so the round keeps 5 ps in hand.
repair_timing -setup -setup_margin 5
flow_repair_hold
