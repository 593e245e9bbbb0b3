# Deliberate test damage of the slice's netlist for the idle-power check: the
# root clock gate is held open, as if the slice had no gating at its clock
# entry. The gate only saves power, so the function stays the same.
/\\u_core_gate\.u_icg /s/\.ENA([^()]*)/.ENA(1'b1)/
