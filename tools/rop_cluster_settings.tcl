# The layout tool's own settings at the top, kept in its database

# Its repairs buffer every net into or over a hardened block for the edges
# that switching neighbours may slow, which no limit of the project asks for:
# 4,169 such nets and about 4,100 buffers on the global routes of
# cluster-route-39. Slew, capacitance and timing are still repaired.
set_signoff_parts -noise_cures 0
