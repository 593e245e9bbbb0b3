# rop_slice ECO edits on the routed slice

# Hold first, since its cells cost setup. The delay cells are weak, and on
# the routed wires to a memory pin some can break the slow corner's slew
# limit, so the design rules are repaired next, then setup with what is
# left. All keep the margins of the placement and clock tree stages.
repair_timing -hold -hold_margin $block_hold_margin
repair_design
repair_timing -setup -setup_margin $block_setup_margin
