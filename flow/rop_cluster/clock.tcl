# rop_cluster clock tree
#
# The root mux stands in the middle of the spine and the tree grows from its
# output over the spine's registers, the clock gates of the spine groups and
# the control clock, and the six slices' clock pins. The slices' Liberty gives
# the insertion delay of their own trees, which the builder takes into account
# so that their registers and the spine's are clocked together.

clock_tree_synthesis -buf_list $block_clock_buffers -root_buf $block_clock_root_buffer \
  -sink_clustering_enable -balance_levels {*}$::env(PNR_CTS_OPTIONS)
