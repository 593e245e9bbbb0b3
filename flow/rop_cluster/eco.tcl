# rop_cluster ECO edits on the routed top

# Timed on the extracted wires: setup first, then hold, which alone takes the
# delay cells and pads only what setup leaves.
repair_timing -setup -setup_margin $block_setup_margin
flow_repair_hold
