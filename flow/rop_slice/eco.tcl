# rop_slice ECO edits on the routed slice

# Hold first, since its cells cost setup, then setup with what is left. Both
# keep the margins of the placement and clock tree stages.
repair_timing -hold -hold_margin $block_hold_margin
repair_timing -setup -setup_margin $block_setup_margin
